# times in ps, capacitance in fF

set setup_uncertainty 27.0
set hold_uncertainty 8.0

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so their own delays get 10% either way
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# port drive and load
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# spine buses
# every bus is registered once in each partition, so a hop is flop, 4 um channel, flop; each side gets half of the
# period less uncertainty and 10 ps of channel, and the other half plus the channel stands outside
set channel_delay 10.0
set hop_delay [expr {($clk_period - $setup_uncertainty + $channel_delay) / 2.0}]
set spine_inputs [get_ports {lane_in_* reset_in_n llr_in_* sum_in_* coef_in_*}]
set spine_outputs [get_ports {lane_out_* reset_out_n llr_out_* sum_out_* coef_out_*}]
set_input_delay {*}$core_outside -max $hop_delay $spine_inputs
set_input_delay {*}$core_outside -min 0.0 $spine_inputs
set_output_delay {*}$core_outside -max $hop_delay $spine_outputs
set_output_delay {*}$core_outside -min 0.0 $spine_outputs

# control ring
set ring_delay [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_reset_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $ring_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# test controls
set test_delay [expr {0.4 * $clk_period}]
set_input_delay {*}$core_outside -max $test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# scan chains
# a chain leaves on a lockup latch that opens at the falling edge, so the outgoing side keeps three quarters of the
# period and the next partition's scan input gets what is left of the hop
set scan_output_delay [expr {0.25 * $clk_period}]
set scan_input_delay [expr {$clk_period - $setup_uncertainty + $channel_delay - $scan_output_delay}]
set_input_delay {*}$core_outside -max $scan_input_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# core and ring crossings
if {!$clocks_related} {
  # every crossing is a synchronizer, a handshake of synchronizers or a quasi-static word behind a synchronized
  # toggle; one core period bounds the skew between the bits of a word
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
  # hold across the crossing has no meaning between unrelated clocks, and the setup bound above stays
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # ring_reset_n also reaches a core-side synchronizer, and its bound counts from the ring register outside, so it
  # adds the port's own share of the ring period
  set_max_delay -ignore_clock_latency [expr {$ring_delay + $clk_period}] -from [get_ports ring_reset_n] -to [get_clocks clk]
}

# memory test
# bist_run comes from the TAP on tck and reaches one synchronizer; one core period bounds its wire
set_input_delay {*}$core_outside 0.0 [get_ports bist_run]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports bist_run]
# the synchronizer makes the hold check of an asynchronous input meaningless
set_false_path -hold -from [get_ports bist_run]
# done and the fail flags are read on tck, and the fail flags only once the synchronized done is seen
set_output_delay {*}$core_outside 0.0 [get_ports {bist_done bist_fail[*]}]
set_max_delay -ignore_clock_latency $clk_period -to [get_ports {bist_done bist_fail[*]}]
# the reading side is asynchronous, so there is no hold relation to check
set_false_path -hold -to [get_ports {bist_done bist_fail[*]}]

# strap
# partition_id is tied at the top and never changes in operation; the bound only keeps its paths checked
set_input_delay {*}$core_outside 0.0 [get_ports {partition_id[*]}]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {partition_id[*]}]
# a tied input has no hold relation to any clock
set_false_path -hold -from [get_ports {partition_id[*]}]
