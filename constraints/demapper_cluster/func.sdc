set clk_period 888.9
set ring_period 5000.0
set clocks_related 0
set eq_delay 400.0
set llr_delay 355.0

# functional mode with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# BIST idle, so every partition takes its lane and keeps its memories
set_case_analysis 0 [get_pins gen_partition*.u_partition/bist_run]

source constraints/demapper_cluster/cluster.sdc
