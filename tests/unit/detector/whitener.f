../../../rtl/demapper_pkg.sv
../../../rtl/detector/detector_pkg.sv
../../../rtl/detector/whitener.sv
whitener_tb.sv
