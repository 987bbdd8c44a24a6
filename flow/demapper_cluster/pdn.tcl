# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites
# the chip's 50 um bump grid is taken with its sites at the die's center in x and 25 um off it in y, so that
# 27 columns and 4 rows of pads fall inside the die; VDD and VSS alternate in both directions
set bump_pitch 50.0
set pad_size 16.0
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pad_half [expr {$pad_size / 2.0}]
set first_column [expr {fmod($die_width / 2.0 - $pad_half, $bump_pitch) + $pad_half}]
set first_row [expr {fmod($die_height / 2.0 + $bump_pitch / 2.0 - $pad_half, $bump_pitch) + $pad_half}]
set bump_columns {}
for {set x $first_column} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_columns $x
}
set bump_rows {}
for {set y $first_row} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
  lappend bump_rows $y
}

# M8 and M9 mesh
# the rails alternate every 5 um, so that the pattern repeats at each bump site; each strap stands half a step off a
# pad's center, so that every pad covers two straps of its own rail in each direction; 2 um is the widest strap that
# the rules allow on M8 and M9, and pdngen drops such a strap whose neighbor of the other rail is nearer than 2.4 um
set strap_width 2.0
set strap_step 5.0
set steps [expr {round($bump_pitch / $strap_step)}]
set mesh_straps {}
for {set strap 0} {$strap < $steps} {incr strap} {
  lappend mesh_straps [expr {$strap % 2 ? "VSS GROUND" : "VDD POWER"}] \
    [expr {($strap + 0.5) * $strap_step - $bump_pitch / 2.0}]
}

# feed points, where the straps of a pad's own rail cross under it
set feed_points {VDD {} VSS {}}
set pad_count {VDD 0 VSS 0}
set column 0
foreach x $bump_columns {
  set row 0
  foreach y $bump_rows {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict incr pad_count $net
    set under {}
    foreach {rail offset} $mesh_straps {
      if {[lindex $rail 0] eq $net && abs($offset) < $pad_half} {
        lappend under $offset
      }
    }
    foreach dx $under {
      foreach dy $under {
        dict lappend feed_points $net [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
    incr row
  }
  incr column
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
set core_m7_offset 1.0
set core_m7_pitch 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $core_m7_pitch -offset $core_m7_offset
foreach {rail offset} $mesh_straps {
  lassign $rail net use
  add_pdn_stripe -grid core -layer M8 -nets $net -starts_with $use -width $strap_width -pitch $bump_pitch \
    -offset [expr {fmod([lindex $bump_rows 0] + $offset + $bump_pitch, $bump_pitch)}]
  add_pdn_stripe -grid core -layer M9 -nets $net -starts_with $use -width $strap_width -pitch $bump_pitch \
    -offset [expr {fmod([lindex $bump_columns 0] + $offset + $bump_pitch, $bump_pitch)}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's own pitch stand 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the spacing rules of the merged layout; at twice the pitch that passed, a
# crossing still has 64 cuts, and the merged layout a quarter of the shapes
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.228

# partitions
# each partition brings its supply on M6 straps, which the M7 straps above land on
# the halo keeps the top's M5 and M6 straps a half channel away from every partition, because the partitions' side
# pins open into the 4 um channels, where such a strap stood across the wires into the pins
# the top routes no M7 over a partition, so its M7 pairs stand three to the core grid's pitch there, in line with
# the core grid's own, which pdngen leaves out over a partition and its halo; the sign-off's drop analysis feeds a
# partition's current into the middle of each of its M6 straps, which then has at most 0.9 um to the next M7 strap
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "demapper_partition"} continue
  regexp {partition\\\[([0-9]+)} [$inst getName] -> index
  # pdngen matches the name as a regular expression, and the stored name escapes its brackets
  define_pdn_grid -macro -instances "^gen_partition..$index...u_partition\$" -name partition_$index \
    -voltage_domains CORE -halo 2.0
  set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  foreach shift {0.0 1.8 3.6} {
    set offset [expr {fmod($core_m7_offset + $shift - $left + 100 * $core_m7_pitch, $core_m7_pitch)}]
    add_pdn_stripe -grid partition_$index -layer M7 -width 0.544 -spacing 0.256 -pitch $core_m7_pitch -offset $offset
  }
  add_pdn_connect -grid partition_$index -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid partition_$index -layers {M7 M8}
}

pdngen

# pdngen ends the M9 straps and their pins 9 nm beyond the die, on the layer's grid; they are cut back to the die,
# so that the abstract's pins stay inside its outline
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
        [$box xMax] [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set boxes [lmap box [$pin getBoxes] {
        list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] \
          [expr {min([$box yMax], [$die yMax])}]
      }]
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set clipped [odb::dbBPin_create $port]
      foreach box $boxes {
        odb::dbBox_create $clipped {*}$box
      }
      $clipped setPlacementStatus $status
    }
  }
}
