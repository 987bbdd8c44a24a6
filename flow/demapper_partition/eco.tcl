source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

read_db $::env(RESULT_DIR)/route.odb

# every sign-off mode at the slow and the fast corner, on the routed wires
set ::clock_tree_built 1
read_signoff_scenes $::env(MODE_SDCS) [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] \
  [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(RESULT_DIR)/route.spef

# the margins cover the difference between this extraction and the sign-off's: on release 1.0's layout the worst
# setup end read 4.3 ps better here and the worst hold end 4.2 ps worse, and on release 1.4's the worst hold end
# read 5.3 ps better here (+10.2 against +4.9 ps)
set setup_margin 10
set hold_margin 8
# units whose worst paths between their own registers the reports show beside the worst ends
set units {
  search u_detector.u_search.* u_detector.u_search.*
  whitener u_detector.u_whitener.* u_detector.u_whitener.*
  covariance u_covariance.* u_covariance.*
  spine u_spine.* u_spine.*
  registers_to_spine * u_spine.*
}
set scenes [lmap {mode sdc} $::env(MODE_SDCS) { list ${mode}_slow ${mode}_fast }]
set scenes [concat {*}$scenes]
set needing [report_eco_timing before $scenes $setup_margin $hold_margin $units $::env(RESULT_DIR)/eco_before.txt]

report_design_area
if {$needing == 0} {
  puts "eco: every scene meets the margins, and the routed layout is kept unchanged"
  foreach suffix {odb def v spef} {
    file copy -force $::env(RESULT_DIR)/route.$suffix $::env(RESULT_DIR)/final.$suffix
  }
  file copy -force $::env(RESULT_DIR)/eco_before.txt $::env(RESULT_DIR)/eco_after.txt
} else {
  puts "eco: $needing scenes miss the margins"

  # sizing and buffering on the extracted wires, then placement and routes of what changed
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin

  # hold is repaired only where a scene misses its margin after the setup repair, because the repair also pads
  # endpoints that already meet it, and that area takes the partition over its utilization
  set hold_worst none
  foreach scene $scenes {
    set hold [worst_path_slack $scene min $::env(RESULT_DIR)/eco_hold.part]
    if {$hold ne "none" && ($hold_worst eq "none" || $hold < $hold_worst)} {
      set hold_worst $hold
    }
  }
  file delete $::env(RESULT_DIR)/eco_hold.part
  if {$hold_worst ne "none" && $hold_worst < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  } else {
    puts "eco: worst hold $hold_worst ps after the setup repair meets the margin, so hold is not repaired"
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  filler_placement $::env(FILL_CELLS)
  global_connect
  set markers $::env(RESULT_DIR)/eco_drc.rpt
  detailed_route -output_drc $markers -verbose 1
  if {[file size $markers] > 0} {
    detailed_route -output_drc $markers -verbose 1
  }
  if {[file size $markers] > 0} {
    error "the detailed route leaves markers, see $markers"
  }
  check_antennas -report_file $::env(RESULT_DIR)/eco_antenna.rpt

  check_macros
  check_supplies
  write_db $::env(RESULT_DIR)/final.odb
  write_def $::env(RESULT_DIR)/final.def
  write_verilog $::env(RESULT_DIR)/final.v

  # timing again on the new extraction
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULT_DIR)/final.spef
  read_spef $::env(RESULT_DIR)/final.spef
  set needing [report_eco_timing after $scenes 0 0 $units $::env(RESULT_DIR)/eco_after.txt]
  report_design_area
  puts "eco: $needing scenes miss sign-off after the repair"
}
