# release 1.0's outline script with the derivative's center region; every other line stands as it is
set script [open flow/demapper_cluster/floorplan.tcl]
set outline [read $script]
close $script

if {[regsub -line {^set center_width [0-9.]+$} $outline "set center_width $::env(CENTER_WIDTH)" outline] != 1} {
  error "the outline script sets no center_width"
}
eval $outline
