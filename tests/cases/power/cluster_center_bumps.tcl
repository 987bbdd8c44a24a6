# the three bump columns nearest the middle of the stripe, over the top's own logic, are missing
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
dict for {net points} $feeds {
  set kept {}
  foreach point $points {
    if {abs([lindex $point 1] - $middle) > 80.0} {
      lappend kept $point
    }
  }
  dict set feeds $net $kept
  puts "edit: $net keeps [llength $kept] of [llength $points] feed points"
}
