set clk_period 600.0
set ring_period 5000.0
set clocks_related 0
set eq_delay 400.0
set llr_delay 355.0

# functional mode with the core clock at 600 ps, a third faster than the specification's 888.9 ps
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins gen_partition*.u_partition/bist_run]

source constraints/demapper_cluster/cluster.sdc
