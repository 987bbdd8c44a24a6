source flow/common/load.tcl
source flow/common/checks.tcl

read_db $::env(RESULT_DIR)/cts.odb
set ::clock_tree_built 1
read_scenes [list flow $::env(FLOW_SDC) shift $::env(SHIFT_SDC)]
foreach mode {flow shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE_CELLS)

# global route on M2 to M6, clocks from M4 up
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(RESULT_DIR)/route_congestion.rpt

# repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# fill ahead of the detailed route, so that the router sees the fill and decap cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# detailed route, and a second pass from those wires where markers are left
set markers $::env(RESULT_DIR)/route_drc.rpt
detailed_route -output_drc $markers -verbose 1
if {[file size $markers] > 0} {
  detailed_route -output_drc $markers -verbose 1
}
if {[file size $markers] > 0} {
  error "the detailed route leaves markers, see $markers"
}

# the database and DEF are written before extraction, which drops the router's patches
check_macros
check_supplies
write_db $::env(RESULT_DIR)/route.odb
write_def $::env(RESULT_DIR)/route.def
write_verilog $::env(RESULT_DIR)/route.v

# timing on extracted wires, which reach the timer through the SPEF
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/route.spef
read_spef $::env(RESULT_DIR)/route.spef
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/route_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(RESULT_DIR)/route_hold_paths.txt
report_design_area
