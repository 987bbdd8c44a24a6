../../../rtl/cells/sync_cell.sv
../../../rtl/ring/ring_node.sv
../../../rtl/ring/partition_registers.sv
../../../rtl/memory/coefficient_memory.sv
../../../rtl/memory/sram_coefficient.sv
../../../tb/macros/fakeram7_64x256.v
partition_registers_tb.sv
