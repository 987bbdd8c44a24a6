source flow/common/load.tcl

read_db $::env(PARTITION_DB)

# the views leave out the ports' driving cell, which the top's own drivers replace, because write_timing_model
# would count it into every arc
set views_without_drivers 1

# the port budgets count from the routed tree, so that the slack printed here is the partition's own
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# extracted wires of the routed partition
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(VIEW_DIR)/demapper_partition_$::env(VIEW_CORNER).spef
write_spef $spef
read_spef $spef

set corner $::env(VIEW_CORNER)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name demapper_partition_$corner $::env(VIEW_DIR)/demapper_partition_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/demapper_partition.lef
}
