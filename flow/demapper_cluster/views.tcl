source flow/common/load.tcl

read_db $::env(PARTITION_DB)

# the views leave out the ports' driving cell, which the top's own drivers replace
set views_without_drivers 1
read_sdc $::env(PARTITION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name demapper_partition_$corner $::env(VIEW_DIR)/demapper_partition_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/demapper_partition.lef
}
