# release 1.0's drop estimate on the derivative's partition outline, estimated power and grid; every other line of
# that script stands as it is, so that both estimates solve the same grid model
set script [open flow/demapper_cluster/drop_estimate.tcl]
set estimate [read $script]
close $script

foreach {name value} [list partition_width $::env(ESTIMATE_PARTITION_WIDTH) \
                           partition_height $::env(ESTIMATE_PARTITION_HEIGHT) \
                           partition_power $::env(ESTIMATE_PARTITION_POWER) \
                           top_power $::env(ESTIMATE_TOP_POWER)] {
  if {[regsub -line "^set $name \[0-9.\]+\$" $estimate "set $name $value" estimate] != 1} {
    error "the drop estimate sets no $name"
  }
}
set release_grid {source flow/demapper_cluster/pdn.tcl}
if {[string first $release_grid $estimate] < 0} {
  error "the drop estimate no longer sources the top's grid as this script expects"
}
eval [string map [list $release_grid {source flow/release_1_1/cluster_pdn.tcl}] $estimate]
