set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, cells first so that they set the units
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# registers keep their names and polarity, so that the netlist pairs with the source register by register
# a list fixes the names of the arrays whose rows the RTL reader leaves apart
if {[info exists ::env(SYNTH_REGISTER_NAMES)] && $::env(SYNTH_REGISTER_NAMES) ne ""} {
  set_register_policy -like $::env(SYNTH_REGISTER_NAMES) keep
} else {
  set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# clock gates
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# design, with hardened blocks left as instances
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach name $::env(BLACKBOXES) {
    lappend boxes -blackbox $name
  }
}
# unpacked arrays named by bit over the whole array, as the sign-off command's RTL reader names them
set arrays {}
if {[info exists ::env(SYNTH_FLAT_ARRAYS)] && $::env(SYNTH_FLAT_ARRAYS)} {
  set arrays {-arrays bits}
}
read_rtl -top $::env(DESIGN) -unit_per_file {*}$arrays {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
