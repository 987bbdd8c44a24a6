source flow/common/load.tcl
source flow/common/checks.tcl

read_db $::env(RESULT_DIR)/final.odb
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)

# the timing view leaves out the ports' driving cell, because write_timing_model would count it into every arc
set views_without_drivers 1
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULT_DIR)/final.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name demapper_cluster_$corner $handoff/demapper_cluster_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/demapper_cluster.lef
}
