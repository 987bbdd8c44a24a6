../../../rtl/cells/sync_cell.sv
../../../rtl/release_1_1/bist_engine.sv
../../../rtl/memory/sram_covariance.sv
../../../rtl/memory/sram_window.sv
../../../rtl/memory/sram_coefficient.sv
../../../tb/macros/fakeregfile_64x64.v
../../../tb/macros/fakeram_256x64.v
../../../tb/macros/fakeram7_64x256.v
faulty_ram.sv
faulty_regfile.sv
bist_engine_tb.sv
