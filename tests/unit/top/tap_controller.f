rtl/cells/sync_cell.sv
rtl/top/tap_idcode_register.sv
rtl/top/tap_bist_control_register.sv
rtl/top/tap_bist_status_register.sv
rtl/top/tap_controller.sv
tests/unit/top/tap_controller_tb.sv
