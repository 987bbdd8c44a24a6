# release 1.4's own part of the partition's configuration

# the directed bench of the cluster top, on the partition of this release
[[extra_bench]]
top = "demapper_cluster_directed_tb"
files = [
  "rtl/demapper_pkg.sv",
  "rtl/cells/sync_cell.sv",
  "rtl/memory/sram_covariance.sv",
  "rtl/memory/sram_window.sv",
  "rtl/memory/sram_coefficient.sv",
  "rtl/release_1_1/bist_engine.sv",
  "rtl/release_1_1/coefficient_memory.sv",
  "rtl/ring/ring_node.sv",
  "rtl/ring/partition_registers.sv",
  "rtl/detector/detector_pkg.sv",
  "rtl/release_1_1/kbest_layer.sv",
  "rtl/release_1_1/kbest_root.sv",
  "rtl/release_1_1/kbest_search.sv",
  "rtl/release_1_1/kbest_shared.sv",
  "rtl/release_1_1/llr_former.sv",
  "rtl/release_1_1/soft_detector.sv",
  "rtl/release_1_1/survivor_list.sv",
  "rtl/release_1_1/target_unit.sv",
  "rtl/detector/vector_delay.sv",
  "rtl/detector/whitener.sv",
  "rtl/release_1_1/coefficient_fetch.sv",
  "rtl/release_1_1/covariance_accumulator.sv",
  "rtl/release_1_1/demapper_partition.sv",
  "rtl/release_1_1/equalizing_delay.sv",
  "rtl/release_1_1/frame_schedule.sv",
  "rtl/partition/residual_former.sv",
  "rtl/partition/spine_stage.sv",
  "rtl/release_1_1/window_buffer.sv",
  "rtl/matrix/matrix_pkg.sv",
  "rtl/cells/reset_sync.sv",
  "rtl/release_1_2/matrix_column0.sv",
  "rtl/release_1_2/matrix_column1.sv",
  "rtl/release_1_2/matrix_column2.sv",
  "rtl/matrix/matrix_multiplier.sv",
  "rtl/release_1_2/matrix_pipeline.sv",
  "rtl/matrix/matrix_root.sv",
  "rtl/top/demapper_cluster.sv",
  "rtl/top/spine_head.sv",
  "rtl/top/tap_bist_control_register.sv",
  "rtl/top/tap_bist_status_register.sv",
  "rtl/top/tap_controller.sv",
  "rtl/top/tap_idcode_register.sv",
  "rtl/top/top_registers.sv",
  "tb/release_1_2/demapper_cluster_directed_tb.sv",
]
plusargs = ["+test=w_row_write", "+test=w_row_sweep", "+test=bist_fault", "+test=corner_rows", "+test=ring_reset_release",
  "+test=ring_reset_memory", "+test=mem_rdata_kept"]
