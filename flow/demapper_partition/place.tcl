source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

read_db $::env(RESULT_DIR)/floorplan.odb
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M2-M6

# global placement
global_placement -timing_driven -density 0.60

# scan chains by place
stitch_scan_chains 8 scan_in scan_out $::env(SCAN_EXCLUDED) DLLx1_ASAP7_75t_R $::env(RESULT_DIR)/scan_chains.tsv
global_connect

# a buffer on every port, and a buffer tree for the scan enable and other wide nets
buffer_ports

# repair must hang nothing beside a port buffer, so the wires from the ports to their buffers stay as they are
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets [get_full_name $port]]
}

set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design

# spare cells, about 1% of the logic area, off the chains
place_spare_cells 0.01 clk $::env(RESULT_DIR)/spares.tsv

# detailed placement
detailed_placement

# setup repair on the placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/place_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $::env(RESULT_DIR)/place_ends.txt
report_design_area

check_endpoints $::env(RESULT_DIR)/place_unconstrained.txt
check_macros
check_supplies
write_db $::env(RESULT_DIR)/place.odb
write_def $::env(RESULT_DIR)/place.def
write_verilog $::env(RESULT_DIR)/place.v
