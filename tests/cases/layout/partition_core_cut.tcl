# the core cut by a quarter of its height, so that the same cells and macros stand on three quarters of the area
set block [ord::get_db_block]
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 3 * [$core dy] / 4}]
$block setCoreArea $smaller
