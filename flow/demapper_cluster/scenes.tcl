# the partition's fast view joins the libraries that load.tcl reads
read_liberty $::env(PARTITION_FAST_LIB)

# each mode at the slow and the fast corner, with the partition's own view of that corner
proc read_cluster_scenes {modes} {
  foreach {mode sdc} $modes {
    read_constraints $sdc $mode
  }
  foreach {mode sdc} $modes {
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIB_FILES) $::env(PARTITION_FAST_LIB)]
  }
}
