read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# microns a pixel
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# the supply grid on M7 to M9 over a window of the layout
if {[info exists ::env(PICTURE_AREA)]} {
  set hidden {}
  foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
    lappend hidden -display_option [list Layers/$layer false]
  }
  save_image -area $::env(PICTURE_AREA) -resolution $resolution {*}$hidden \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE)
} else {
  # cells, memories and clock wires; the supply grid and signal wires would cover them
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
}
