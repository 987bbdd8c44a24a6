set clk_period 888.9
set ring_period 5000.0
set clocks_related 0
set eq_delay 400.0
set llr_delay 355.0

# layout timing: functional clocks with the test inputs left free, so that shift paths get hold repair too

source constraints/demapper_cluster/cluster.sdc
