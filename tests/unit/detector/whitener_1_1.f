../../../rtl/demapper_pkg.sv
../../../rtl/detector/detector_pkg.sv
../../../rtl/release_1_1/whitener.sv
whitener_1_1_tb.sv
