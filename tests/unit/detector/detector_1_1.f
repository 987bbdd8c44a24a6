rtl/demapper_pkg.sv
rtl/detector/detector_pkg.sv
rtl/detector/vector_delay.sv
rtl/release_1_1/whitener.sv
rtl/detector/survivor_list.sv
rtl/detector/kbest_root.sv
rtl/detector/kbest_shared.sv
rtl/detector/kbest_layer.sv
rtl/detector/target_unit.sv
rtl/detector/llr_former.sv
rtl/detector/kbest_search.sv
rtl/detector/soft_detector.sv
tests/unit/detector/detector_tb.sv
