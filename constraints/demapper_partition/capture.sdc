set clk_period 888.9
set ring_period 5000.0
set clocks_related 0

# scan capture at speed
# test_mode high as in every scan mode
set_case_analysis 1 [get_ports test_mode]
# scan_en low, so the capture cycle takes functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/demapper_partition/partition.sdc
