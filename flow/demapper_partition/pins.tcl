# ports of a bus in order: valid, start, tag, data, each by bit
proc bus_ports {prefix} {
  set ranked {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match ${prefix}* $name]} continue
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    set field [lsearch -exact {valid start tag data} [lindex [split [regsub {\[.*} [string range $name [string length $prefix] end] {}] _] 0]]
    lappend ranked [list $field $bit $name]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $item 2 }
}

# spine buses: each inner pin faces its outer partner at the same height, so that neighbours abut
set inner [concat [bus_ports llr_out_] [bus_ports lane_in_] reset_in_n [bus_ports sum_out_] [bus_ports coef_in_]]
set outer [concat [bus_ports llr_in_] [bus_ports lane_out_] reset_out_n [bus_ports sum_in_] [bus_ports coef_out_]]
if {[llength $inner] != [llength $outer]} {
  error "inner and outer spine pins differ in number: [llength $inner] and [llength $outer]"
}

# they alternate between M4 and M6 in the logic band, below the coefficient memory
set step 0.192
set top [expr {double([[$coefficient getBBox] yMin]) / $dbu - $halo}]
set y [expr {$top - ([llength $inner] - 1) * $step}]
set index 0
foreach inner_pin $inner outer_pin $outer {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_pin -pin_name $inner_pin -layer $layer -location [list $die_width $y] -force_to_die_boundary
  place_pin -pin_name $outer_pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $step}]
  incr index
}

# north edge, on M5
proc place_north {ports first last} {
  global die_height
  set step [expr {($last - $first) / max(1, [llength $ports] - 1)}]
  set x $first
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# clocks at the middle of the edge, where the top's tree arrives
set middle [expr {$die_width / 2}]
place_north {ring_clk clk} [expr {$middle - 0.25}] [expr {$middle + 0.25}]

# each chain starts and ends at the top of its own eighth of the core, with its ports just above
set eighth [expr {$core_width / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set west [expr {$core_left + $chain * $eighth}]
  place_north [list "scan_in\[$chain\]"] [expr {$west + 1.0}] [expr {$west + 1.0}]
  place_north [list "scan_out\[$chain\]"] [expr {$west + $eighth - 1.0}] [expr {$west + $eighth - 1.0}]
}

# control ring in the outermost eighth, test controls, memory test and strap in the next
place_north [concat ring_reset_n [bus_ports ring_in_] [bus_ports ring_out_]] [expr {$core_left + 2.5}] \
  [expr {$core_left + $eighth - 2.5}]
place_north [concat test_mode scan_en bist_run bist_done [bus_ports bist_fail] [bus_ports partition_id]] \
  [expr {$core_left + $eighth + 2.5}] [expr {$core_left + 2 * $eighth - 2.5}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
