../../../rtl/release_1_1/coefficient_fetch.sv
../../../rtl/release_1_1/coefficient_memory.sv
../../../rtl/memory/sram_coefficient.sv
../../../tb/macros/fakeram7_64x256.v
coefficient_memory_1_1_tb.sv
