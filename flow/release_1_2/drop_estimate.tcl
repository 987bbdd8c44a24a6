# release 1.0's drop estimate on release 1.1's partition outline, with the derivative's center region, estimated
# power and release 1.1's grid; every other line of that script stands as it is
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
set release_outline {source flow/demapper_cluster/floorplan.tcl}
set release_grid {source flow/demapper_cluster/pdn.tcl}
foreach line [list $release_outline $release_grid] {
  if {[string first $line $estimate] < 0} {
    error "the drop estimate no longer holds '$line' as this script expects"
  }
}
eval [string map [list $release_outline {source flow/release_1_2/floorplan.tcl} \
                       $release_grid {source flow/release_1_1/cluster_pdn.tcl}] $estimate]
