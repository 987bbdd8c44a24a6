rtl/demapper_pkg.sv
rtl/detector/detector_pkg.sv
rtl/detector/vector_delay.sv
rtl/detector/whitener.sv
rtl/detector/survivor_list.sv
rtl/detector/kbest_root.sv
rtl/detector/kbest_shared.sv
rtl/detector/kbest_layer.sv
rtl/detector/target_unit.sv
rtl/detector/llr_former.sv
rtl/release_1_1/kbest_search.sv
rtl/release_1_1/soft_detector.sv
tests/unit/detector/detector_1_1_tb.sv
