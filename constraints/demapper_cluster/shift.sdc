set clk_period 10000.0
set ring_period 10000.0
set clocks_related 1
set eq_delay [expr {0.4 * $clk_period}]
set llr_delay [expr {0.4 * $clk_period}]

# scan shift, core and ring clocks from one tester timing set
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/demapper_cluster/cluster.sdc
