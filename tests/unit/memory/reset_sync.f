../../../rtl/cells/reset_sync.sv
reset_sync_tb.sv
