# every third cell of the top that has an SLVT twin of the same footprint takes it, about a third of the cells
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || [incr count] % 3} continue
  $inst swapMaster $twin
}
