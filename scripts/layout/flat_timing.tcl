set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
file mkdir $out_dir

# netlists, linked from Liberty alone
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design demapper_cluster

# wires of the top, then each partition's own under its instance
set partitions [get_cells -filter "ref_name == demapper_partition" *]
if {[llength $partitions] != 8} {
  error "the top holds [llength $partitions] partitions, not 8"
}
read_spef $::env(CLUSTER_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# port budgets
# the top's own sign-off counts them from the mean clock arrival at the top's registers, with the partitions as
# blocks, so the register list that the sign-off helper takes is cut to the top's own here
namespace eval ::clock_arrival {}
set ::top_register_lists 0
proc ::clock_arrival::all_registers {args} {
  incr ::top_register_lists
  set top_registers {}
  foreach pin [::all_registers {*}$args] {
    if {[get_full_name [[$pin instance] parent]] eq [get_full_name [sta::top_instance]]} {
      lappend top_registers $pin
    }
  }
  return $top_registers
}

# the mode's constraints, read from the project's root with the clocks propagated
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne "" ? $::env(FLAT_SDC) : "constraints/demapper_cluster/$mode.sdc"}]
source $sdc
set_propagated_clock [all_clocks]
if {!$::top_register_lists} {
  error "the port budgets were not counted from the top's own registers"
}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set reference [at_mean_arrival $clock]
  if {[llength $reference] == 4} {
    puts "port budgets of $clock count from [get_full_name [lindex $reference end]]"
  } else {
    puts "port budgets of $clock count from the clock's own edge"
  }
}

set results {}

# every driver with a load has wires
# an output left open, such as a full adder's unused carry, has no wire in the SPEF and is not counted
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "the annotation report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs]} {
    lappend unannotated $name
  }
}
set channel [open $out_dir/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel
lappend results [list annotation "[llength $unannotated] loaded drivers without wires" "none" \
  [expr {![llength $unannotated]}]]

# every register is clocked
check_setup -verbose -no_clock > $out_dir/unclocked.txt
set channel [open $out_dir/unclocked.txt]
set report [string trim [read $channel]]
close $channel
set unclocked 0
if {$report ne "" && ![regexp {There (?:are|is) ([0-9]+) unclocked} $report -> unclocked]} {
  error "the clock check in $out_dir/unclocked.txt can't be read"
}
lappend results [list unclocked "$unclocked register clock pins" "none" [expr {!$unclocked}]]

# setup at the slow corner, hold at the fast one
if {$corner eq "SS"} {
  set side setup
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $out_dir/setup.rpt
} else {
  set side hold
  set wns [worst_slack -min]
  set tns [total_negative_slack -min]
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $out_dir/hold.rpt
}
set path_delay [expr {$side eq "setup" ? "max" : "min"}]
report_checks -path_delay $path_delay -slack_max -0.001 -group_path_count 1000000 -endpoint_path_count 1 -format end \
  > $out_dir/${side}_violations.txt
set channel [open $out_dir/${side}_violations.txt]
set violations [llength [lsearch -all -regexp [split [read $channel] \n] {\(VIOLATED\)}]]
close $channel
lappend results [list $side [format "wns %.1f ps, tns %.1f ps, %d endpoints" $wns $tns $violations] "slack at least 0" \
  [expr {$wns >= 0.0}]]

set channel [open $out_dir/result.txt w]
foreach result $results {
  lassign $result name value limit passed
  set line [format "%-28s %-52s %-18s %s" "flat $mode $corner $name" $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
  puts $line
  puts $channel $line
}
close $channel
