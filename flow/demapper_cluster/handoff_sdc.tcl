source flow/common/load.tcl
source flow/common/checks.tcl

read_db $::env(FINAL_DB)

# each mode's constraints as the layout resolves them at one corner, with that corner's reference registers of the
# port budgets, which differ between corners
set ::clock_tree_built 1
read_spef $::env(FINAL_SPEF)
foreach {mode sdc} $::env(MODE_SDCS) {
  read_constraints $sdc $mode
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc $::env(HANDOFF_DIR)/demapper_cluster_${mode}_$::env(VIEW_CORNER).sdc
}
