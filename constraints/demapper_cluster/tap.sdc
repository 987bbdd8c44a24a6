set clk_period 888.9
set ring_period 5000.0
set clocks_related 0
set eq_delay 400.0
set llr_delay 355.0

# test access with BIST idle
# bist_run stays free so that its crossing from BIST_CTRL into the partitions is timed in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/demapper_cluster/cluster.sdc
