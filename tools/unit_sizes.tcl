set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# the same register and gating rules as the flow's synthesis, with every module kept apart so that its cells
# can be counted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(CLOCK_GATE_CELL)
set_keep_hierarchy -all -min_size 0

read_rtl -top $::env(DESIGN) -unit_per_file {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
write_register_record $out/registers.tsv
