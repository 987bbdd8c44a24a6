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
