rtl/top/spine_head.sv
tests/unit/top/spine_head_tb.sv
