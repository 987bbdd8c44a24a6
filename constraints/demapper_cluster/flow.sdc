set clk_period 888.9
set ring_period 5000.0
set clocks_related 0
set eq_delay 400.0
set llr_delay 355.0

# layout timing: functional clocks with the test inputs left free, so that shift paths get hold repair too

source constraints/demapper_cluster/cluster.sdc

# scan_en changes only between shift and capture with the clocks running slow, so its at-speed paths into every
# partition and into the top's scan flip-flops are not real; the shift period bounds it and its hold checks stay
set_max_delay 10000.0 -from [get_ports scan_en]
