rtl/cells/sync_cell.sv
rtl/cells/reset_sync.sv
rtl/ring/ring_node.sv
rtl/top/top_registers.sv
tests/unit/top/top_registers_tb.sv
