read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and partitions only, since the supply straps hide everything below M7
save_image -resolution 0.15 -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
