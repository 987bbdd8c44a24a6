set clk_period 888.9
set ring_period 5000.0
set clocks_related 0

# layout timing, functional clocks with scan_en left free so that shift paths get hold repair too

# test_mode reaches nothing in the partition, and a delay on an unloaded port leaves that port untimed
set_case_analysis 0 [get_ports test_mode]

source constraints/demapper_partition/partition.sdc

# scan_en moves only between shift and capture with the clocks running slow, and the shift mode times it against
# both clocks at 10 ns, so its at-speed path into the ring clock's flip-flops is not real
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# the final extraction reads hold on the spine and scan inputs up to 5 ps worse than the layout's own, so the layout
# repairs them as if the neighbour's flop launched 15 ps earlier
set_input_delay {*}$core_outside -min -15.0 $spine_inputs
set_input_delay {*}$core_outside -min -15.0 [get_ports {scan_in[*]}]
