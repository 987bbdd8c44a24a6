# P7 moved 10 um east, which opens its channel to P6 to about 14 um
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "demapper_partition" || ![regexp {gen_partition\\?\[7\\?\]} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
}
