../../../rtl/memory/coefficient_memory.sv
../../../rtl/memory/sram_coefficient.sv
../../../tb/macros/fakeram7_64x256.v
coefficient_memory_tb.sv
