rtl/demapper_pkg.sv
rtl/cells/sync_cell.sv
rtl/memory/sram_covariance.sv
rtl/memory/sram_window.sv
rtl/memory/sram_coefficient.sv
rtl/memory/bist_engine.sv
rtl/memory/coefficient_memory.sv
rtl/ring/ring_node.sv
rtl/ring/partition_registers.sv
rtl/detector/detector_pkg.sv
rtl/release_1_1/kbest_layer.sv
rtl/release_1_1/kbest_root.sv
rtl/detector/kbest_search.sv
rtl/release_1_1/kbest_shared.sv
rtl/release_1_1/llr_former.sv
rtl/detector/soft_detector.sv
rtl/release_1_1/survivor_list.sv
rtl/release_1_1/target_unit.sv
rtl/detector/vector_delay.sv
rtl/detector/whitener.sv
rtl/partition/coefficient_fetch.sv
rtl/partition/covariance_accumulator.sv
rtl/partition/demapper_partition.sv
rtl/partition/equalizing_delay.sv
rtl/partition/frame_schedule.sv
rtl/partition/residual_former.sv
rtl/partition/spine_stage.sv
rtl/partition/window_buffer.sv
