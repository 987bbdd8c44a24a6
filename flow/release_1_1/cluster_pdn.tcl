# release 1.0's grid of the top, with the bump grid aligned to the derivative's outline
# the grid's columns stand either with the die's centre on a column, as in release 1.0, or with the centre midway
# between two columns, whichever brings the outermost columns nearer the die's edges; release 1.0's outline keeps its
# centred column, and the derivative's takes the other, which puts the outermost columns 11.3 um from the die's edges
# in place of 36.3 um
set script [open flow/demapper_cluster/pdn.tcl]
set grid [read $script]
close $script

set centred {set first_column [expr {fmod($die_width / 2.0 - $pad_half, $bump_pitch) + $pad_half}]}
set nearest {set first_column [expr {min(fmod($die_width / 2.0 - $pad_half, $bump_pitch),
  fmod($die_width / 2.0 + $bump_pitch / 2.0 - $pad_half, $bump_pitch)) + $pad_half}]}
if {[string first $centred $grid] < 0} {
  error "release 1.0's grid script no longer places its first bump column as this script expects"
}
set grid [string map [list $centred $nearest] $grid]
eval $grid
