# the die made 5% wider to the east, which takes the outline to about 6.4:1
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 20}] [$die yMax]
$block setDieArea $wider
