tb/macros/fakeregfile_64x64.v
tb/macros/fakeram_256x64.v
tb/macros/fakeram7_64x256.v
rtl/demapper_pkg.sv
rtl/cells/sync_cell.sv
rtl/memory/sram_covariance.sv
rtl/memory/sram_window.sv
rtl/memory/sram_coefficient.sv
rtl/memory/bist_engine.sv
rtl/release_1_1/coefficient_memory.sv
rtl/ring/ring_node.sv
rtl/ring/partition_registers.sv
rtl/detector/detector_pkg.sv
rtl/detector/kbest_layer.sv
rtl/detector/kbest_root.sv
rtl/release_1_1/kbest_search.sv
rtl/detector/kbest_shared.sv
rtl/detector/llr_former.sv
rtl/release_1_1/soft_detector.sv
rtl/detector/survivor_list.sv
rtl/detector/target_unit.sv
rtl/detector/vector_delay.sv
rtl/detector/whitener.sv
rtl/release_1_1/coefficient_fetch.sv
rtl/partition/covariance_accumulator.sv
rtl/release_1_1/demapper_partition.sv
rtl/partition/equalizing_delay.sv
rtl/partition/frame_schedule.sv
rtl/partition/residual_former.sv
rtl/partition/spine_stage.sv
rtl/partition/window_buffer.sv
rtl/matrix/matrix_pkg.sv
rtl/cells/reset_sync.sv
rtl/matrix/matrix_column0.sv
rtl/matrix/matrix_column1.sv
rtl/matrix/matrix_column2.sv
rtl/matrix/matrix_multiplier.sv
rtl/matrix/matrix_pipeline.sv
rtl/matrix/matrix_root.sv
rtl/top/demapper_cluster.sv
rtl/top/spine_head.sv
rtl/top/tap_bist_control_register.sv
rtl/top/tap_bist_status_register.sv
rtl/top/tap_controller.sv
rtl/top/tap_idcode_register.sv
rtl/top/top_registers.sv
tb/demapper_cluster_directed_tb.sv
