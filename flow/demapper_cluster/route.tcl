source flow/common/load.tcl
source flow/common/checks.tcl
source flow/demapper_cluster/scenes.tcl

read_db $::env(RESULT_DIR)/grt.odb
set ::clock_tree_built 1
set modes [list flow $::env(FLOW_SDC) shift $::env(SHIFT_SDC)]
read_cluster_scenes $modes
foreach {mode sdc} $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# fill ahead of the detailed route, so that the router sees the fill and decap cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# detailed route, and a second pass from those wires where markers are left
set markers $::env(RESULT_DIR)/route_drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[file size $markers] > 0} {
  detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
if {[file size $markers] > 0} {
  write_db $::env(RESULT_DIR)/route_markers.odb
  error "the detailed route leaves markers, see $markers and route_markers.odb"
}
check_antennas -report_file $::env(RESULT_DIR)/route_antenna.rpt

# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(RESULT_DIR)/route.odb
write_def $::env(RESULT_DIR)/route.def
write_verilog $::env(RESULT_DIR)/route.v

# timing on extracted wires, which reach the timer through the SPEF
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/route.spef
read_spef $::env(RESULT_DIR)/route.spef
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/route_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(RESULT_DIR)/route_hold_paths.txt
report_design_area

check_macros
check_supplies
