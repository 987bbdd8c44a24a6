# times in ps, capacitance in fF
# each mode file sets clk_period, ring_period, clocks_related, eq_delay, llr_delay and its case analysis,
# then reads this file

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

# test clock
set tck_period 20000.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks tck]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks tck]

# clock edges
# the specification's bound on clock-pin slew at the typical corner is held at every corner, so that the trees meet
# it at the slow corner too
set clock_slew_limit 60.0
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so their own delays get 10% either way; they are loaded only where the
# top is timed flat with the partitions' netlists
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x256}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# port drive and load
# the cluster's timing views are written without the driving cell, which the chip's own drivers replace
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set tck_outside [at_mean_arrival tck]

# equalizer
set eq_inputs [get_ports {eq_valid eq_data[*]}]
set_input_delay {*}$core_outside -max $eq_delay $eq_inputs
set_input_delay {*}$core_outside -min 0.0 $eq_inputs

# FEC
set llr_outputs [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set_output_delay {*}$core_outside -max $llr_delay $llr_outputs
set_output_delay {*}$core_outside -min 0.0 $llr_outputs

# control ring
set ring_delay [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $ring_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# test access port
# tdo and tdo_en leave on the falling edge of tck and the next device on the chain samples them on the rising edge,
# so the outside share counts back from the rising edge
set tap_delay [expr {0.4 * $tck_period}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_en}]
set_input_delay {*}$tck_outside -max $tap_delay $tap_inputs
set_input_delay {*}$tck_outside -min 0.0 $tap_inputs
set_output_delay {*}$tck_outside -max $tap_delay $tap_outputs
set_output_delay {*}$tck_outside -min 0.0 $tap_outputs

# scan chains
set scan_delay [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

set shift_period 10000.0
if {$clk_period < $shift_period} {
  # the chains carry data only while they shift, which the shift mode times with the ports' own budget, so in the
  # at-speed modes the shift period bounds scan_in and its hold checks stay; the equivalence checks prove each level
  # with scan_en low equal to its RTL, which has no scan path
  set_max_delay $shift_period -from [get_ports {scan_in[*]}]

  # scan_out leaves P4 beside the center and crosses half the stripe to the west edge, which takes more than the
  # at-speed port budget, so it gets the shift period too
  set_max_delay $shift_period -to [get_ports {scan_out[*]}]

  # the partitions time scan_in against their clock whatever scan_en holds, so the hops of the chains into each
  # partition are bounded by the shift period too; the bound runs through the pins, so that it holds both on the
  # partitions' views and on the flat netlist, where the path goes on to the first flip-flop inside
  set_max_delay $shift_period -through [get_pins {gen_partition*.u_partition/scan_in[*]}]

  # the hops out of each partition's lockup latch into the top's own share of the chains get the same bound
  set_max_delay $shift_period -through [get_pins {gen_partition*.u_partition/scan_out[*]}]
}

# resets
# rst_n asserts asynchronously and releases through a two-stage synchronizer, which test_mode bypasses; the bound
# holds the port's paths to one core period either way
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# the core reset is asynchronous to every clock, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is bound by the ring period, because its bypassed path runs to every partition
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]

# the ring reset is asynchronous to every clock, so it has no hold relation
set_false_path -hold -from [get_ports ring_rst_n]

# the synchronized ring reset reaches each partition's core-side synchronizer, whose own constraints give the wire
# outside it 40% of the ring period and one core period inside
set_max_delay -ignore_clock_latency [expr {0.4 * $ring_period + $clk_period}] -from [get_cells {u_ring_reset_sync.stage*}] \
  -to [get_clocks clk]

# trst_n resets the TAP directly; IEEE 1149.1 holds TMS high while it rises, so its release cannot race a state change
set_max_delay -ignore_clock_latency $tap_delay -from [get_ports trst_n]

# an asynchronous reset has no hold relation to tck
set_false_path -hold -from [get_ports trst_n]

# strap
# idcode_manufacturer is tied by the chip and only captured into IDCODE; the bound keeps its paths checked
set_max_delay -ignore_clock_latency $tap_delay -from [get_ports {idcode_manufacturer[*]}]

# a tied input has no hold relation to tck
set_false_path -hold -from [get_ports {idcode_manufacturer[*]}]

# core and ring crossings
if {!$clocks_related} {
  # every crossing in the top node is a synchronizer, a handshake of synchronizers or a quasi-static word behind a
  # synchronized toggle; one core period bounds the skew between the bits of a word
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]

  # the same bound holds the words that the core side hands to the ring node
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]

  # hold has no meaning from the ring clock into the unrelated core clock, and the setup bound stays
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

  # hold has no meaning from the core clock into the unrelated ring clock, and the setup bound stays
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# core and ring crossings in shift
if {$clocks_related} {
  set ring_data_pins [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "name == D"]
  set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]

  # in shift every scan flip-flop takes its scan input, so the words and synchronizer inputs that cross between the
  # two clocks capture nothing that the shift needs; the top's trees bring ring_clk to the partitions up to about
  # 260 ps after clk, so hold across the clocks is kept on the chains' scan inputs and lockup latches only
  set_false_path -hold -from [get_clocks clk] -to $ring_data_pins

  # the same holds for the words and synchronizer inputs that the ring clock sends into the core clock
  set_false_path -hold -from [get_clocks ring_clk] -to $core_data_pins
}

# core and test clock crossings
# bist_run leaves BIST_CTRL on tck for one synchronizer in each partition; one core period bounds its wires
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]

# done and the fail flags return to the TAP, which samples the flags only once the synchronized done is seen; one
# core period bounds their wires
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]

# tck is asynchronous to the core clock in every mode, so there is no hold relation into the core
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# nor is there one from the core into the TAP's registers on tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
