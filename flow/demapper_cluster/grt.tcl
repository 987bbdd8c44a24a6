source flow/common/load.tcl
source flow/common/checks.tcl
source flow/demapper_cluster/scenes.tcl

read_db $::env(RESULT_DIR)/cts.odb
set ::clock_tree_built 1
set modes [list flow $::env(FLOW_SDC) shift $::env(SHIFT_SDC)]
read_cluster_scenes $modes
foreach {mode sdc} $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE_CELLS)

# global route on M2 to M7, clocks from M4 up, and M8 and M9 left to the supplies
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(RESULT_DIR)/grt_congestion.rpt

# repair on the global routes: slew and load, setup, then hold at both corners and at the partitions' pins
# placement's repair works on estimated wires, which left long nets in the west corner (the TAP's clock gate
# enables and the scan enable's last buffers) over the slew limit once routed, so slew is repaired here again with
# a margin for detailed routing
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# antennas on the global routes
# the kit has no antenna rules, so the check finds nothing and no diode is placed
check_antennas -report_file $::env(RESULT_DIR)/grt_antenna.rpt

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/grt_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(RESULT_DIR)/grt_hold_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $::env(RESULT_DIR)/grt_ends.txt
report_design_area

check_placement -verbose
check_macros
check_supplies
write_db $::env(RESULT_DIR)/grt.odb
write_def $::env(RESULT_DIR)/grt.def
