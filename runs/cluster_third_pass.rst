Cluster third pass
==================

The flat timing of the cluster second pass missed setup in mode shift by
8.0 ps on ``scan_out[1]``. The chain's last lockup latch, in P7 at the east
end, opens at the falling edge, and the return crossed the whole stripe to
the west edge through 22 buffers in 718 ps, where the lockup latch and the
port's 40% budget leave 973 ps. The cause is the chain order and not the
buffering, so the order was changed: the cluster's chains now pass P0 to P3,
the top's own share, then P7, P6, P5 and P4, and leave P4 beside the center.
The return to the west edge then crosses about 60% of the stripe or less.

The order is set by the top's RTL, so this is an RTL change after the
freeze, for the flat timing report. The top's flow stitches its runs into
P7's scan inputs, and the chain table, the scan shift simulation and the
cluster's layout check follow the new order. The partition is unchanged.
Its own whole run was repeated all the same, because its testbench is the
cluster's and reads the top's RTL.

.. image:: pictures/cluster_third_route.png
   :width: 900

The worst return is now that of chain 0, whose last latch in P4 stands at
x = 835 um. It reaches ``scan_out[0]`` through 17 buffers in 605 ps:

::

    Startpoint: gen_partition[4].u_partition/scan_lockup_0_end
                (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[0] (output port clocked by clk)
         5796.23 v gen_partition[4].u_partition/scan_lockup_0_end/CLK (DLLx1_ASAP7_75t_R)
         5865.43 v gen_partition[4].u_partition/scan_lockup_0_end/Q (DLLx1_ASAP7_75t_R)
         6470.94 v scan_out[0] (out)
         6611.25   data required time
          140.31   slack (MET)

The new hop from the top's last lockup latch to P7 runs 530 to 670 um
along the north channel, in the half cycle after the latch opens, and keeps
3.7 ns of setup slack at SS. Every other hop between partitions is a
neighbour's, as before.

Sign-off
--------

The whole sign-off of the top ran at commit 9a4be3e and was recorded in
``runs/signoff.csv``. It passed 28 checks and failed only ``levels``,
because the partition's own run had been made before the top's RTL
changed:

::

    PASS  slack        105 of 105 items passed
          setup/func/SS pass 0.02976 ns, u_matrix.u_column0.u_multiplier1.code[1][2] to ...sum_row[17]
          output_setup/shift/SS pass 0.24015 ns, gen_partition[4].u_partition/scan_out[0] to scan_out[0]
          hold/func/FF pass 0.014224 ns, u_registers.loading[4] to u_head.input_data[135]/SI
    PASS  ir           drop/VDD pass 1.7233 % (at most 2); drop/VSS pass 1.7251 % (at most 2)
    PASS  clocks       slew/func/TT pass 33.161 ps (at most 60); port_skew/func/SS/clk pass 0.0084625 ns
    PASS  power        total pass 716.8 mW on the run test=workload, mode func, corner TT
    PASS  mutants      26 of 30 caught (86.7%), control 17 of 20 (85%)
    PASS  drc          the deck ran on 621 of the die's 3105 windows; 1771703 markers in 17 stock rules
    FAIL  levels       build/signoff/demapper_partition/report.json says PASS, but changed since:
                       rtl/top/demapper_cluster.sv

Both levels were then rebuilt and signed off by ``make signoff`` from a
clean checkout, with the top's core moved one row inside the die (run
record: release run), so the layout of this pass was superseded.

==========================  ==================  ==================
Figure                      Second pass         Third pass
==========================  ==================  ==================
chains end in               P7                  P4
top cells, placed           27,306              27,763
setup slack, SS             +16.6 ps            +29.8 ps
scan_out setup, shift, SS   +87.4 ps            +240.2 ps
hold slack, FF              +12.5 ps            +14.2 ps
clock-pin slew, TT          32.2 ps             33.2 ps
power (workload)            717 mW              717 mW
static drop VDD, VSS        1.72%, 1.73%        1.72%, 1.73%
flat setup in shift, SS     -8.0 ps             +140.3 ps
flat hold, FF               +9.7 ps             +9.7 ps
==========================  ==================  ==================

The third pass's 27,763 cells are those of the final DEF other than fill,
decap, taps and the partitions, as the sign-off's placement check counts
them; the second pass's figure is the one in its record. No at-speed path
of the RTL changed, so the gain of 13 ps in setup inside the top is the
spread between two layouts of the same logic.

Flat timing
-----------

========  ==================  ===========
Mode      Setup, SS           Hold, FF
========  ==================  ===========
func      +22.3 ps            +9.7 ps
shift     +140.3 ps           +9.7 ps
capture   +22.3 ps            +9.7 ps
bist      +22.3 ps            +9.7 ps
tap       +22.3 ps            +9.7 ps
========  ==================  ===========

The flat analysis and the top's sign-off still differ on the chain return
(+140.3 against +240.2 ps), for the reason given in the cluster second pass:
the flat analysis takes the early clock arrival of the register that the
port's budget counts from. Both now pass.

Project checks
--------------

On the layout of 9a4be3e, the scan shift simulation of the cluster found all
eight chains as described at all nine points (chain lengths 14,010 to
14,065), with P7's point at 8,979 flip-flops of chain 5 and P4's at 14,058,
as the new order gives. BIST from the TAP, the four-state reset check, the
layout checks, the drop at 1.25 times power (1.339% and 1.454%) and the
top's clock-pin slew (53.5 ps at SS) passed, and each failed on its damaged
input. The cluster's layout check first demanded the old order and would
have reported eight faults, which the review of the new order found before
it ran (specification review, section Review of the chain order).

Not run or not applicable: antenna (the kit has no rules), faults (none
listed). The DRC deck ran on a sample of 621 windows; the others were not
checked.
