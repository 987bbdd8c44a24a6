rtl/demapper_pkg.sv
rtl/detector/detector_pkg.sv
rtl/detector/vector_delay.sv
rtl/detector/whitener.sv
rtl/release_1_1/survivor_list.sv
rtl/release_1_1/kbest_root.sv
rtl/release_1_1/kbest_shared.sv
rtl/release_1_1/kbest_layer.sv
rtl/release_1_1/target_unit.sv
rtl/release_1_1/llr_former.sv
rtl/release_1_1/kbest_search.sv
rtl/release_1_1/soft_detector.sv
tests/unit/detector/detector_1_1_tb.sv
