set clk_period 888.9
set ring_period 5000.0
set clocks_related 0

# test access with memory test idle
# test_mode low because the TAP runs outside scan
set_case_analysis 0 [get_ports test_mode]
# scan_en low lets every flip-flop take its functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/demapper_partition/partition.sdc
