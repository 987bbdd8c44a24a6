set clk_period 10000.0
set ring_period 10000.0
set clocks_related 1

# scan shift, both clocks from one tester timing set
# test_mode high as in every scan mode
set_case_analysis 1 [get_ports test_mode]
# scan_en high turns every chain into a shift register
set_case_analysis 1 [get_ports scan_en]

source constraints/demapper_partition/partition.sdc
