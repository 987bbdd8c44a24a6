source flow/common/load.tcl
source flow/common/checks.tcl

read_db $::env(RESULT_DIR)/final.odb

# a damaged copy for the check's own failing case
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# every sign-off mode at one corner, with the partition's view of that corner; the port budgets are left at the
# ideal clock edge, since no slew depends on them
set corner $::env(CHECK_CORNER)
set scenes {}
foreach {mode sdc} $::env(MODE_SDCS) {
  read_constraints $sdc $mode
  define_scene ${mode}_$corner -mode $mode -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
  set_mode $mode
  set_propagated_clock [all_clocks]
  lappend scenes ${mode}_$corner
}
read_spef $::env(RESULT_DIR)/final.spef

# the limit that the constraints set on clock paths
if {![info exists ::clock_slew_limit]} {
  error "the constraints set no clock_slew_limit"
}

# pins of the clock network: the ports, buffers, clock gates and the clock pins of registers and partitions
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend pins $pin
  }
}
foreach clock [all_clocks] {
  lappend pins {*}[get_property $clock sources]
}
if {[llength $pins] < [llength [all_clocks]] * 2} {
  error "only [llength $pins] clock pins were found"
}

set report [open $::env(CHECK_DIR)/clock_slew_$corner.tsv w]
puts $report "scene\tpin\tslew_ps"
set over_total 0
foreach scene $scenes {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    with_output_to_variable text {report_slews -scenes $scene $pin}
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      error "no slew read at [get_full_name $pin] in $scene: [string trim $text]"
    }
    set slew [expr {max($rise_late, $fall_late)}]
    if {$slew > $::clock_slew_limit} {
      incr over
      puts $report [format "%s\t%s\t%.1f" $scene [get_full_name $pin] $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock slew: %s, %d pins, worst %.1f ps at %s, %d over %.1f ps" $scene [llength $pins] $worst $worst_pin \
    $over $::clock_slew_limit]
  incr over_total $over
}
close $report
if {$over_total} {
  error "$over_total clock pins are over the limit, see $::env(CHECK_DIR)/clock_slew_$corner.tsv"
}
