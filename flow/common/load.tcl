read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# the slow corner links the design; the fast corner joins for hold, and the memories have one view for both
set fast_libraries {}
if {[info exists ::env(FAST_LIB_FILES)]} {
  set fast_libraries $::env(FAST_LIB_FILES)
}
foreach lib [concat $::env(LIB_FILES) $fast_libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
