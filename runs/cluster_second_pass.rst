Cluster second pass
===================

The top was taken to GDS again with two changes that the first pass called
for: a new grid above M6 and a reset bypass that the crossing check can
follow. The whole sign-off ran on it three times. The run at commit 345d460,
on the partition of the second pass, ended OPEN on its levels item alone,
because the partition's own run was open. The run at e4c9f23, on the
partition of the third pass and with the grid's last corrections, failed on
the electrical check. The run at 0a5c5f5 repaired that and is recorded in
``runs/signoff.csv``; the figures below are its own.

.. image:: pictures/cluster_second_route.png
   :width: 900

Grid
----

The first pass missed the top's share of the drop (2.83% on VDD and 2.85% on
VSS against 2.0%). The current file of the sign-off's solver shows where the
drop arises: the solver feeds each partition at the middle of each of its
98 M6 straps per rail, so a partition's 124 mA enter the top's grid along
its center line. From there the current ran up to 2.7 um along an M6 strap
to the nearest M7 strap, up to 14 um along M7 to the next M8 band, and
through the bands of three 1.6 um pairs to the bumps. Three changes were
made. The first two were judged by the sign-off's ir check alone (``--only
power,ir``) on a routed top, and the last row is the recorded whole run,
whose partition of the third pass draws 88.4 mW against 87.1 mW:

==========================================  ==========  ==========
Grid                                        VDD         VSS
==========================================  ==========  ==========
first pass: M8 and M9 bands, M7 every       2.83%       2.85%
5.4 um
M8 and M9 as a mesh of 2 um straps, the     2.04%       2.03%
rails alternating every 5 um
and two M7 pairs to the core pitch over     1.79%       1.80%
each partition, 1.8 and 3.6 um apart
and three pairs, a pair every 1.8 um        1.72%       1.73%
==========================================  ==========  ==========

The mesh covers 40% of M8 and M9, against 19% for the bands, and puts a
strap of each rail within 5 um of every point. Wider straps are not
possible (2 um is the deck's largest width on M8 and M9), and a step of
3.125 um left the VSS mesh open in the floorplan's estimate, because pdngen
drops a wide strap whose neighbor of the other rail is nearer than 2.4 um.
The top routes no M7 over the partitions, so the added M7 straps there cost
no tracks. pdngen leaves the core grid's M7 out over a partition and its
2 um halo, so the partition grid places three pairs to the core pitch, in
line with the core grid's own; the first trial, with two, left pairs 1.8 and
3.6 um apart. On the mesh alone, feeding each pad at points every 2 um along
its own rail's M9 straps under it, instead of at their four crossings, left
the drop at 2.04%, so the drop is not in the feed, and the feed points stay
as they were.

.. image:: pictures/cluster_grid.png
   :width: 300

The picture shows M7 to M9 over 50 x 50 um where P6 meets P7: M9 (green,
vertical), M8 (purple, horizontal) and M7 (pink, vertical), a pair every
1.8 um over the partitions. The 4 um channel between them (dark) holds only
the partitions' outermost M7 straps, since their halos cover it.

pdngen had ended the M9 straps and their pins 9 nm beyond the die at both
ends; the grid script now cuts them back to the die, so that the abstract's
pins stay inside its outline.

Reset bypass
------------

The crossing check had found the ring reset port at the D inputs of the top
register node's ring-side registers. Synthesis builds the synchronizer's
test-mode mux ``test_mode ? async_reset_n : stage[1]``, whose data input is
an asynchronous port, as a hazard-free OA222 with the consensus term
``async_reset_n | stage[1]``, so that test_mode held low does not cut the
port in the timing view. Synthesis gave the same OA222 with a kept wire on
the mux output. With the port's path written as an AND gate of its own,
``(test_mode & async_reset_n) | (!test_mode & stage[1])``, the netlist has
an AND2 on it, which test_mode held low makes constant, and the crossing
check passes in all four searched modes. The crossing entry for the ring
reset into the partitions now names the synchronizer alone, since the port
no longer reaches them in the functional modes.

Slew at the west corner
-----------------------

The run at e4c9f23 found 14 pins over the 320 ps slew limit at SS, the worst
the enable of the TAP's clock gate ``clockgate$_353`` (515 ps), whose net
runs from the west edge to the north channel above P1, and the scan enable's
last buffer in the west corner with the clock gates' SE pins behind it
(375 ps). The top's flow repaired slew and load only at placement, on
estimated wires. It now repairs them again on the global routes, with a 10%
margin, before setup and hold repair; that inserted 108 buffers and resized
104 cells, and the next run's electrical check passed.

Test mode and the resets
------------------------

The bypass gates are not free of hazards for a change of test_mode: with
the port's reset released and the synchronizer at 1, a rising test_mode can
pulse the reset for a gate delay or two. test_mode may now change only while
rst_n and ring_rst_n are both asserted (specification, section Scan), and
the testbench's ``reset_ring`` run enters and leaves test mode that way,
where it had raised and dropped test_mode with traffic running.

Sign-off
--------

The run ends ``SIGNOFF PASS``: all 29 checks that apply passed, among them
levels (the partition's own run passes), crossings, ir, electrical, slack,
clocks, equiv, rtl, bench, coverage (99.7% of lines, 99.6% of branches),
gatesim, mutants, routing, DRC and LVS:

::

    PASS  crossings    19 of 19 items passed; reset/rst_n 4 crossings, other/u_ring_reset_sync.stage* 8
    PASS  ir           drop/VDD pass 1.7233 % (at most 2), 12.1 mV at gen_partition[6].u_partition (1100.96, 108.336)
                       drop/VSS pass 1.7251 % (at most 2), 12.1 mV at gen_partition[1].u_partition (247.14, 107.952)
    PASS  electrical   31 of 31 items passed; slew/func/SS worst 0.2049 ns (at most 0.32)
    PASS  slack        105 of 105 items passed
          setup/func/SS pass 0.016622 ns, u_matrix.u_column1.u_multiplier0.code[6][1] to ...sum_row[22]
          hold/func/FF  pass 0.012487 ns, u_matrix.u_column1.accumulator30[0] to ...accumulator30[45]/SI
    PASS  clocks       slew/func/TT pass 32.193 ps (at most 60); port_skew/func/SS/clk pass 0.008777 ns
    PASS  power        total pass 716.9 mW on the run test=workload, mode func, corner TT
    PASS  mutants      26 of 30 caught (86.7%), control 17 of 20 (85%)
    PASS  drc          the deck ran on 621 of the die's 3105 windows; 1774456 markers in 17 stock rules
    PASS  levels       build/signoff/demapper_partition/report.json says PASS
    SIGNOFF PASS demapper_cluster: 29 passed

==========================  ==================  ==================
Figure                      First pass          Second pass
==========================  ==================  ==================
top cells                   27,094              27,306
setup slack, SS             +25.9 ps            +16.6 ps
hold slack, FF              +5.7 ps             +12.5 ps
clock-pin slew, TT          31.1 ps             32.2 ps
power (workload)            706 mW              717 mW
static drop VDD, VSS        2.83%, 2.85%        1.72%, 1.73%
crossings failed            42 in each of 3     0
                            modes
router markers              0                   0
==========================  ==================  ==================

The DRC deck ran on a sample of 621 windows of the merged GDS, which took 31
minutes; the other windows were not checked in this run. The stock markers
grew from 825,726 to 1,774,456 with the M8 and M9 mesh, in rules that stock
blocks break too.

Flat timing
-----------

The flat timing of both levels' final netlists and extracted wires (the
partitions read by ``-path``) meets setup and hold in every mode at both
corners but on one path. In mode shift at SS, scan_out[1] misses by 8.0 ps.
Its return from P7's last lockup latch, which opens at the falling edge,
crosses the stripe to the west edge through 22 buffers in 718 ps:

::

    max_delay/setup group clk (shift, SS)
    scan_out[1] (output)                 6622.76 6630.78   -8.02 (VIOLATED)
    port budgets of clk count from u_matrix.u_column1.accumulator31[13]$_DFFE_PP_/CLK

The top's sign-off, with the partition's view, finds +87.4 ps on the same
path. The two analyses launch within 2 ps of each other (6,630.8 against
6,632.1 ps). Both count the port's 4 ns budget from the register nearest the
top's mean clock arrival, but the flat analysis takes that register's early
arrival (646 ps) and the sign-off its late one (747 ps). On the layout of
the run at e4c9f23 the same analysis gave +12.3 ps, before the slew repair
on the global routes added buffers in the west corner. The miss stands in
``signoff/pending``.

========  ==================  ===========
Mode      Setup, SS           Hold, FF
========  ==================  ===========
func      +16.6 ps            +9.7 ps
shift     -8.0 ps (miss)      +9.7 ps
capture   +16.6 ps            +9.7 ps
bist      +16.6 ps            +9.7 ps
tap       +16.6 ps            +9.7 ps
========  ==================  ===========

Project checks
--------------

===================================  ==========================================  ========
Check                                Figure                                      Result
===================================  ==========================================  ========
scan shift, partition                8 chains of 1,687 to 1,694 as described     pass
scan shift, cluster                  8 chains of 14,010 to 14,065 at 9 points    pass
BIST from the TAP, cluster netlist   IDCODE 0x15d31b47, bypass 1, done 0xff,     pass
                                     0 of 80 macros failed
four-state after each reset          8 partition, 4 cluster control outputs      pass
                                     never unknown
partition utilization                51.5%                                       pass
channels, north channel              3.96 to 4.01 um, 9.77 um                    pass
outline ratio                        6.030 to 1                                  pass
SLVT share                           0% at both levels                           pass
chain spread                         0.41% partition, 0.39% cluster              pass
clock-pin slew, top                  52.7 ps at SS, 39.0 ps at TT (60 ps)        pass
flat timing, 5 modes, SS and FF      +16.6 ps setup but -8.0 ps in shift, +9.7   fail
                                     ps hold
drop at 1.25 x power, summed         VDD 1.339%, VSS 1.454% (3%)                 pass
===================================  ==========================================  ========

Each check also ran on its damaged input and failed there. The drop at 1.25
times power is solved by the layout tool's own solver, which takes each
partition's current over all of its pins and reads the top at 1.04% and
1.18%; the sign-off's solver, which feeds each M6 strap of a partition at
its middle, gives 2.49% and 2.52% once its figures are taken 1.25
times and the partition's own drop is added.

Not run or not applicable: antenna (the kit has no rules), faults (none
listed).
