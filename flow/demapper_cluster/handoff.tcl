source flow/common/load.tcl
source flow/common/checks.tcl

read_db $::env(FINAL_DB)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# the timing view leaves out the ports' driving cell, because write_timing_model would count it into every arc
set views_without_drivers 1
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name demapper_cluster_${mode}_$corner $view_dir/demapper_cluster_${mode}_$corner.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
