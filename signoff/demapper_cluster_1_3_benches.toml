# release 1.3's benches of the cluster's configuration, beside its other settings: the directed bench of the cluster
# top as release 1.2 runs it, on its patched copy, and the directed bench of the revision number, both on the design
# description's patched RTL

# the directed bench of the cluster top
[[extra_bench]]
top = "demapper_cluster_directed_tb"
files = ["build/release_1_3/eco_sources/tb/release_1_2/demapper_cluster_directed_tb.sv"]
plusargs = ["+test=w_row_write", "+test=w_row_sweep", "+test=bist_fault", "+test=corner_rows"]

# the revision number R = 2 in STATUS [11:8] of every node and in IDCODE version [31:28]
[[extra_bench]]
top = "demapper_cluster_revision_tb"
files = ["tb/release_1_3/demapper_cluster_revision_tb.sv"]
plusargs = ["+test=status_after_ring_reset", "+test=status_during_reset", "+test=status_write_ones",
  "+test=idcode_after_trst", "+test=idcode_after_tms_reset", "+test=idcode_paused_shift"]
