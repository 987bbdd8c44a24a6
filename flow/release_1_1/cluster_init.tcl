# release 1.0's floorplan step of the top, with the derivative's grid
set script [open flow/demapper_cluster/init.tcl]
set init [read $script]
close $script

set release_grid {source flow/demapper_cluster/pdn.tcl}
if {[string first $release_grid $init] < 0} {
  error "release 1.0's floorplan step no longer sources its grid as this script expects"
}
eval [string map [list $release_grid {source flow/release_1_1/cluster_pdn.tcl}] $init]
