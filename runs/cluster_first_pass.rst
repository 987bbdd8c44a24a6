Cluster first pass to GDS
=========================

The top was taken from synthesis through floorplan, scan, placement, clock
trees, global and detailed routing, fill and the GDS merge with the routed
partition of the second pass, and the sign-off command was run on it in all
five modes at commit 7208809. The project's own checks ran on the same
layouts.

.. image:: pictures/cluster_route.png
   :width: 900

Layout
------

The stripe is 1,348.11 x 223.56 um (6.03 to 1) with 4 um channels and a
north channel of 9.77 um. The top holds 27,094 cells (811 clock buffers and
2,334 hold buffers among them) in 4,287 um2 of its 40 um center region. The
global route ends with no overflow after soft blockages over the north
channel beside the center gap kept the matrix pipeline's logic out of it,
where the first global route had 1,853 tracks over the adjusted capacity.
The router leaves no marker and finds no antenna fault. The core clock
reaches the top's registers at 730 to 770 ps and the partitions' clock pins
at 423 to 501 ps at the slow corner, which the partitions' own 294 ps of
insertion delay brings level.

Sign-off
--------

The run passed 26 checks, among them equiv, rtl, bench, coverage (99.7% of
lines, 99.6% of branches), gatesim, slack, clocks (latency 1.02 ns, skew
67.7 ps, clock-pin slew 31.1 ps at TT), electrical, routing, DRC, LVS,
power (706 mW) and mutants, and failed on the drop and the crossings:

::

    PASS  slack        105 of 105 items passed; worst setup +25.9 ps at SS (a partition's bist_fail into
                       u_tap.u_bist_status.shift_value[65]), worst hold +5.7 ps
    PASS  clocks       40 of 40 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  ir           drop/VDD: 2.8347 % (at most 2), 19.8 mV at gen_partition[6].u_partition (1100.96, 108.336)
                       drop/VSS: 2.8454 % (at most 2), 19.9 mV at gen_partition[1].u_partition (247.14, 107.952)
    FAIL  crossings    reset/rst_n: ring_rst_n to u_registers.loading_ring[0]: stage 1 of 2 (u_registers.loading_ring[0])
                       must feed one flip-flop of its own clock and nothing else, ... and 34 more

::

    PASS  drc          3 of 3 items passed, 4101 s
          note: the deck ran on 621 of the die's 3105 windows; --seed draws others
          note: 825726 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      26 of 30 caught (86.7%), control 17 of 20 (85%)
    OPEN  levels       build/signoff/demapper_partition/report.json says OPEN
    SIGNOFF FAIL demapper_cluster (not signed off): 26 passed; failed: crossings, ir; open: levels

The DRC deck ran on a sample of 621 windows of the merged GDS, which took 64
minutes; the other windows were not checked in this run.

Flat timing
-----------

The flat timing of both levels' final netlists and extracted wires (the
partitions read by ``-path``) first missed setup by 211.5 ps and hold in
shift by 158.5 ps on the layouts routed just before this pass:

::

    max_delay/setup group clk
    gen_partition[4].u_partition/u_detector.u_search.u_row_3.stored[0][45]$_DFFE_PP_/SI  1477.18 1688.71 -211.53
    max_delay/setup group path delay
    gen_partition[7].u_partition/u_registers.u_ring_reset_sync.stage[0]$_DFF_P_/D        856.19  959.90 -103.70
    min_delay/hold group ring_clk (shift, FF)
    gen_partition[6].u_partition/u_registers.u_clk_reset_sync.stage[0]$_DFF_P_/D         561.69  403.21 -158.47

Three constraints of the top did not hold on the flat netlist. The shift
period bounded the chain hops into the partitions with ``-to`` their scan
pins, which end no path once the partitions are flat, so the hops from the
top's last lockup latches into P4 were timed at speed. The top's rule of one
core period between the ring and core clocks took in the part of the ring
reset's path inside each partition, which the partition's own constraints
give 40% of the ring period plus a core period. In shift, where the two
clocks are related, the ring clock reaches the partitions about 260 ps after
the core clock, because its pin is on the west edge, and hold was checked on
the functional crossings, whose scan flip-flops take their scan inputs
there. The hops are now bounded ``-through`` the partitions' scan pins, the
synchronized ring reset has the partitions' budget, and in shift hold
between the clocks is kept on the chains only. The same constraints give:

========  ==================  ===========
Mode      Setup, SS           Hold, FF
========  ==================  ===========
func      +9.3 ps             +5.7 ps
shift     +15.8 ps            +5.7 ps
capture   +9.3 ps             +5.7 ps
bist      +9.3 ps             +5.7 ps
tap       +9.3 ps             +5.7 ps
========  ==================  ===========

Project checks
--------------

===================================  ==========================================  ========
Check                                Figure                                      Result
===================================  ==========================================  ========
scan shift, partition                8 chains of 1,683 to 1,697 as described     pass
scan shift, cluster                  8 chains of 13,977 to 14,090 at 9 points    pass
BIST from the TAP, cluster netlist   IDCODE 0x15d31b47, bypass 1, done 0xff,     pass
                                     0 of 80 macros failed
four-state after each reset          8 partition, 4 cluster control outputs      pass
                                     never unknown
partition utilization                51.1%                                       pass
channels, north channel              3.96 to 4.01 um, 9.77 um                    pass
outline ratio                        6.030 to 1                                  pass
SLVT share                           0% at both levels                           pass
chain spread                         0.82% partition, 0.80% cluster              pass
clock-pin slew, top                  49.6 ps at SS, 44.9 ps at TT (60 ps)        pass
flat timing, 5 modes, SS and FF      +9.3 ps setup, +5.7 ps hold                 pass
drop at 1.25 x power, summed         VDD 2.671%, VSS 3.057% (3%)                 fail
===================================  ==========================================  ========

Each check also ran on its damaged input and failed there.

Diagnosis
---------

The top's static drop is the largest miss. At the workload's power (706 mW
for the cluster, 87.1 mW a partition) the sign-off's solver finds 2.83% on
VDD and 2.85% on VSS at the centers of P6 and P1, against the top's 2.0%
share, and the project's analysis at 1.25 times that power finds 2.78% at
P7's pins, which with the partition's own 0.28% exceeds 3% on VSS. The
floorplan estimate had been made on the planned power of 42.3 mW a
partition, half the routed figure, so the grid above M6 (M7 straps of
0.544 um every 5.4 um, and bands of three 1.6 um pairs on M8 and M9 through
the bump sites) was sized for half the current. A trial layout with the M7
straps at twice the density (a pair every 2.7 um) and nothing else changed,
routed with no marker and timed at 0 ps of setup slack, gave 2.48% on VDD
and 2.51% on VSS in the sign-off's ir check alone (``--only power,ir``), so
M7 carries about an eighth of the drop and the M8 and M9 bands and their
feed from the bumps carry the rest. Wider bands, or more straps in each
band, are the next grid; the trial's M7 change was not kept.

The crossing check does not accept the ring reset into the top register
node. It lists 42 crossings in each of func, bist and tap, from the port
ring_rst_n to the node's ring-side registers, and reads each as a
synchronizer whose first stage feeds more than one flip-flop. In the RTL
those registers are reset synchronously from the output of
``u_ring_reset_sync``, whose test-mode mux takes the port only when
test_mode is high. In the routed netlist, timed with the functional mode's
case analysis, the port still reaches ``u_registers.loading_ring[0]/D``
through an inverter, an OA222 and two AO gates (572 ps), so synthesis has
folded the mux into the reset logic in a form that the held test_mode does
not block. The reset path of the top register node is the next fix, in the
netlist's structure or in the RTL's form of the mux.

The partition's whole run is OPEN on its register comparison, so the top's
levels item is open as well. Setup, hold, clock-pin slew, electrical limits,
equivalence with the synthesized netlist and with the RTL, gate-level
simulation from random starts, LVS and coverage pass at the top. The gate-level
runs first stopped at the first clock edge on an assertion of the
partition's RTL, which ran on the random start state before any reset; the
assertions now wait for the first reset, and synthesis does not see them.

Not run or not applicable: antenna (the kit has no rules), faults (none
listed).
