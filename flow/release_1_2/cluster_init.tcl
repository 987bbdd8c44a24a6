# release 1.0's floorplan step of the top, with the derivative's center region and release 1.1's grid
set script [open flow/demapper_cluster/init.tcl]
set init [read $script]
close $script

set release_outline {source flow/demapper_cluster/floorplan.tcl}
set release_grid {source flow/demapper_cluster/pdn.tcl}
foreach line [list $release_outline $release_grid] {
  if {[string first $line $init] < 0} {
    error "release 1.0's floorplan step no longer holds '$line' as this script expects"
  }
}
eval [string map [list $release_outline {source flow/release_1_2/floorplan.tcl} \
                       $release_grid {source flow/release_1_1/cluster_pdn.tcl}] $init]
