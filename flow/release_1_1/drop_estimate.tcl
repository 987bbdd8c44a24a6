# release 1.0's drop estimate on the derivative's partition outline and estimated power; every other line of that
# script stands as it is, so that both estimates solve the same grid model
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
eval $estimate
