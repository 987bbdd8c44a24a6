source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline
set site_width 0.054
set row_height 0.270
set core_sites $::env(CORE_SITES)
set core_rows $::env(CORE_ROWS)
set margin 1.08
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# memories in bank order
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern $name]} continue
    set index 0
    regexp {u_bank\\?\[([0-9]+)\\?\]} $name -> index
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    error "expected $count $master under $pattern, found [llength $found]"
  }
  lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}
set covariance [find_macros fakeregfile_64x64 u_covariance.* 5]
set window [find_macros fakeram_256x64 u_window.* 4]
set coefficient [find_macros fakeram7_64x256 u_coefficient.* 1]

# every signal pin of a memory is on M4 at its west edge, so the rows are MY and R0 pairs that face a shared channel
set channel [expr {round(10.0 / $site_width) * $site_width}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc row_width {row} {
  global channel
  set width 0.0
  foreach {inst orient} $row {
    set width [expr {$width + [lindex [macro_size $inst] 0] + ($orient eq "MY" ? $channel : 0.0)}]
  }
  return $width
}
# the memory pins fall on M4 tracks only when a macro's origin lies on the M4 pitch
set m4_pitch 0.048
proc place_row {row x side} {
  global channel core_bottom core_top m4_pitch
  foreach {inst orient} $row {
    lassign [macro_size $inst] width height
    if {$side eq "north"} {
      set y [format %.3f [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]]
    } else {
      set y [format %.3f [expr {ceil($core_bottom / $m4_pitch) * $m4_pitch}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $width + ($orient eq "MY" ? $channel : 0.0)}]
  }
}

# north row of covariance banks and the coefficient memory, which the coefficient bus reaches from the inner edge
set north_row [list [lindex $covariance 0] MY [lindex $covariance 1] R0 [lindex $covariance 2] MY \
  [lindex $covariance 3] R0 [lindex $covariance 4] MY $coefficient R0]
set north_x [expr {$core_right - [row_width $north_row]}]
set north_x [expr {$core_left + round(($north_x - $core_left) / $site_width) * $site_width}]
place_row $north_row $north_x north

# south row of window buffer banks, centred
set south_row [list [lindex $window 0] MY [lindex $window 1] R0 [lindex $window 2] MY [lindex $window 3] R0]
set south_x [expr {$core_left + ($core_width - [row_width $south_row]) / 2}]
set south_x [expr {$core_left + round(($south_x - $core_left) / $site_width) * $site_width}]
place_row $south_row $south_x south

# keep-outs, taps and end caps
set halo 2.0
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# the channel mouths stay free of logic for the memory pins' routes and hold buffers
set block [ord::get_db_block]
set mouth 4.0
foreach {row side} [list $north_row north $south_row south] {
  foreach {inst orient} $row {
    if {$orient ne "MY"} continue
    set box [$inst getBBox]
    set x1 [$box xMax]
    set x2 [expr {$x1 + round($channel * $dbu)}]
    if {$side eq "north"} {
      set y1 [expr {[$box yMin] - round($mouth * $dbu)}]
      set y2 [$box yMax]
    } else {
      set y1 [$box yMin]
      set y2 [expr {[$box yMax] + round($mouth * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
}

# power grid
set memory_masters {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256}
source flow/demapper_partition/pdn.tcl

# pins
source flow/demapper_partition/pins.tcl

# routing layers
set_routing_layers -signal M2-M6 -clock M2-M6

# scan flip-flops
replace_scan_flops scan_en $::env(SCAN_EXCLUDED)

check_macros
check_supplies
write_db $::env(RESULT_DIR)/floorplan.odb
write_def $::env(RESULT_DIR)/floorplan.def
