source flow/common/checks.tcl

set sdc $::env(TIMING_SDC)
set out_dir $::env(TIMING_DIR)
file mkdir $out_dir

# routed netlist and wires, the partitions by their Liberty
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CLUSTER_NETLIST)
link_design demapper_cluster
read_spef $::env(CLUSTER_SPEF)

# the sign-off's constraints are read from the project's root with the clocks propagated afterwards, the hand-off's
# as the chip will read them
set ::clock_tree_built 1
read_constraints $sdc
if {$::env(TIMING_PROPAGATE)} {
  set_propagated_clock [all_clocks]
}
write_sdc $out_dir/constraints.sdc

set channel [open $out_dir/result.txt w]
puts $channel "setup [worst_slack -max]"
puts $channel "hold [worst_slack -min]"

# clock arrival at each register that the port budgets count from
set channel_sdc [open $out_dir/constraints.sdc]
set text [read $channel_sdc]
close $channel_sdc
set references {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references "$clock $pin" [list $clock $pin]
}
foreach {- reference} $references {
  lassign $reference clock pin
  with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no arrival of $clock at $pin: $report"
  }
  puts $channel [list reference $clock $pin $early $late]
}
close $channel

# each endpoint's worst slack, by path group
foreach {side delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 \
    -no_line_splits > $out_dir/${side}_endpoints.txt
}
