# the top lands on the southern tenth of the partition's straps alone
set south [expr {[[$block getDieArea] yMax] / 10}]
foreach net {VDD VSS} {
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        if {[$box yMax] <= $south} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
      puts "edit: $net keeps [llength $kept] pin shapes"
    }
  }
}
