source flow/common/load.tcl
if {[info exists ::env(PARTITION_FAST_LIB)]} {
  read_liberty $::env(PARTITION_FAST_LIB)
}
source flow/common/checks.tcl
source flow/common/eco.tcl

read_db $::env(PATHS_DB)
set ::clock_tree_built 1
set fast_macros [expr {[info exists ::env(PARTITION_FAST_LIB)] ? $::env(PARTITION_FAST_LIB) : $::env(MACRO_LIB_FILES)}]
read_signoff_scenes $::env(MODE_SDCS) [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] \
  [concat $::env(FAST_LIB_FILES) $fast_macros]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PATHS_SPEF)

# worst setup and hold into every flip-flop pin that the revision moves, in every scene
set report [open $::env(PATHS_REPORT) w]
set scratch $::env(PATHS_REPORT).part
foreach sink $::env(PATHS_SINKS) {
  foreach {mode sdc} $::env(MODE_SDCS) {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set setup [worst_path_slack $scene max $scratch -to [get_pins $sink]]
      set hold [worst_path_slack $scene min $scratch -to [get_pins $sink]]
      puts $report [format "%s\t%s\t%s\t%s" $sink $scene $setup $hold]
    }
  }
}
close $report
file delete $scratch
