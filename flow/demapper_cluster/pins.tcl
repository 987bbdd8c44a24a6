# the center gap between P3 and P4, found from the placed partitions
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set gap_low 0.0
set gap_high [ord::dbu_to_microns [$die xMax]]
set partition_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "demapper_partition"} continue
  set box [$inst getBBox]
  regexp {gen_partition\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  if {$index == 3} {
    set gap_low [ord::dbu_to_microns [$box xMax]]
  }
  if {$index == 4} {
    set gap_high [ord::dbu_to_microns [$box xMin]]
  }
  set partition_top [expr {max($partition_top, [ord::dbu_to_microns [$box yMax]])}]
}
set middle [expr {($gap_low + $gap_high) / 2.0}]

# clock root and core reset at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list $middle $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.96}] $die_top] -force_to_die_boundary

# equalizer on the north edge and FEC on the south edge, over the center gap
set gap_pins "[expr {$gap_low + 1.0}]-[expr {$gap_high - 1.0}]"
set_io_pin_constraint -pin_names [get_ports {eq_valid eq_data[*]}] -region top:$gap_pins
set_io_pin_constraint -pin_names [get_ports {llr_valid llr_data[*] llr_tag[*]}] -region bottom:$gap_pins

# ring, TAP and scan on the west edge, level with the north channel that carries them
set channel_pins "[expr {$partition_top + 0.5}]-[expr {$die_top - 0.5}]"
set west_ports [get_ports {ring_clk ring_rst_n ring_in_* ring_out_* tck tms tdi tdo tdo_en trst_n idcode_manufacturer[*]
  test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $west_ports -region left:$channel_pins

place_pins -hor_layers {M4 M6} -ver_layers M5
