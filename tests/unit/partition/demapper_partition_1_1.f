../../../rtl/demapper_pkg.sv
../../../rtl/cells/sync_cell.sv
../../../rtl/memory/sram_covariance.sv
../../../rtl/memory/sram_window.sv
../../../rtl/memory/sram_coefficient.sv
../../../rtl/memory/coefficient_memory.sv
../../../rtl/release_1_1/bist_engine.sv
../../../rtl/ring/ring_node.sv
../../../rtl/ring/partition_registers.sv
../../../rtl/detector/detector_pkg.sv
../../../rtl/detector/vector_delay.sv
../../../rtl/detector/whitener.sv
../../../rtl/detector/target_unit.sv
../../../rtl/detector/survivor_list.sv
../../../rtl/detector/kbest_shared.sv
../../../rtl/detector/kbest_root.sv
../../../rtl/detector/kbest_layer.sv
../../../rtl/detector/kbest_search.sv
../../../rtl/detector/llr_former.sv
../../../rtl/detector/soft_detector.sv
../../../rtl/partition/spine_stage.sv
../../../rtl/release_1_1/frame_schedule.sv
../../../rtl/partition/residual_former.sv
../../../rtl/release_1_1/covariance_accumulator.sv
../../../rtl/release_1_1/window_buffer.sv
../../../rtl/partition/coefficient_fetch.sv
../../../rtl/release_1_1/equalizing_delay.sv
../../../rtl/partition/demapper_partition.sv
../../../tb/macros/fakeram_256x64.v
../../../tb/macros/fakeram7_64x256.v
../../../tb/macros/fakeregfile_64x64.v
partition_bench_1_1.sv
demapper_partition_1_1_tb.sv
