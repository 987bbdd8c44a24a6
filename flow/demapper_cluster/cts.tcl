source flow/common/load.tcl
source flow/common/checks.tcl
source flow/demapper_cluster/scenes.tcl
source flow/demapper_cluster/clock_report.tcl

read_db $::env(RESULT_DIR)/place.odb

# the layout mode, and the shift mode in which clk and ring_clk are related
set modes [list flow $::env(FLOW_SDC) shift $::env(SHIFT_SDC)]
read_cluster_scenes $modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layers {M5 M6}

# clock trees
# the partitions' clock pins are sinks with the insertion delay of their views, so the top's flip-flops are clocked
# about that much after the pins, and the skew bound keeps the spine head's port registers near the mean
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -max_skew 30
detailed_placement
global_connect
estimate_parasitics -placement

# port budgets follow the tree, and the reference registers are chosen on the placed wires
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_constraints $sdc $mode
}
foreach {mode sdc} $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode flow
report_tree_latencies $::env(RESULT_DIR)/cts_latency.txt

# setup, then hold in both modes at both corners, the partitions' pins included
# setup keeps 30 ps in hand, which the matrix pipeline's paths lose to the routed wires and to the hold buffers on
# their ends, whose clocks diverge at the root and carry 700 ps of derated latency
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(RESULT_DIR)/cts_hold_paths.txt
report_design_area

check_endpoints $::env(RESULT_DIR)/cts_unconstrained.txt
check_macros
check_supplies
write_db $::env(RESULT_DIR)/cts.odb
write_def $::env(RESULT_DIR)/cts.def
write_verilog $::env(RESULT_DIR)/cts.v
