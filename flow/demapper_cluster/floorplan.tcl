# partition outline, from its abstract
set partition_master [[ord::get_db] findMaster demapper_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# site and row
set site [[[ord::get_db] findMaster $::env(TAP_CELL)] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# channels
# rows stop a half channel short of every partition, so a 4 um channel holds no row and no cell
set channel 4.0
set halo [expr {$channel / 2.0}]
set north_channel 9.72
set center_width 40.0
set edge 5.0

# outline of the stripe: P0 P1 P2 P3, center region, P4 P5 P6 P7
set center_gap [expr {$center_width + 2.0 * $halo}]
set die_width [expr {2.0 * $edge + 8.0 * $partition_width + 6.0 * $channel + $center_gap}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {$halo + $partition_height + $north_channel}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
# the core stands one row inside the die at the north and south edges, because the rails on the core's edge and the
# grid's M3 and M5 ends reach up to 23 nm beyond it, which would put shapes outside the block's outline
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
# P4 to P7 are mirrored about the y axis, so that their inner edge faces the center as P0 to P3's does
set partition_step [expr {$partition_width + $channel}]
set east_start [expr {$edge + 4.0 * $partition_width + 3.0 * $channel + $center_gap}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "demapper_partition"} continue
  regexp {gen_partition\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  if {$index < 4} {
    set x [expr {$edge + $index * $partition_step}]
    set orientation R0
  } else {
    set x [expr {$east_start + ($index - 4) * $partition_step}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $halo] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# rows and taps
# a tap every 25 um keeps every cell within the 30 um that the kit allows
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo
