Drop estimate of release 1.1 before its outline
===============================================

The partition of release 1.1 is smaller, while its memories draw what they
drew, so the power density under the unchanged bump grid rises. Before the
outline was fixed, the top's grid was solved again on the derivative's
floorplan at its estimated power (``make RELEASE=1.1 cluster-drop-estimate``,
flow/release_1_1/drop_estimate.tcl). The figures are estimates: the power
rests on the derivative's synthesis and on release 1.0's measured power, and
the memories have a typical view only.

Method
------

The run is release 1.0's estimate (run record: cluster drop estimate) with
four figures replaced: the stand-in partition's outline and the powers of a
partition and of the top. It builds the top's floorplan and grid around
eight stand-ins that draw their power at their M6 straps, loads the center
region's rows uniformly with the top's power, feeds each rail at the
crossings of its own M8 and M9 straps under its pads and solves the grid.

A partition of release 1.0 drew 89.1 mW at workload (sign-off of release
1.0), 63.5 mW of it in the memories. The derivative's synthesis has 7,070
um2 of standard cells against 8,621, so its logic is taken at 25.6 x
7,070 / 8,621 = 21.0 mW and the partition at 84.5 mW, 105.6 mW at 1.25
times. The top is unchanged and keeps release 1.0's 11.9 mW at 1.25 times.

Outline and bump columns
------------------------

The cluster's width follows the partition's (8 partitions, six channels of
4 um, the center region of 40 um and its half channels, and 5 um at each
end), and the 6:1 ratio then sets the height. The first sweep kept release
1.0's grid, whose bump columns stand with one column on the die's center.

==========  =============  ======================  ======================  ========================
Core sites  Partition die  Outer column to edge    Worst drop, 1.0's grid  Worst drop, nearest grid
==========  =============  ======================  ======================  ========================
2,600       142.56 um      9.2 um                  1.14%                   (same grid)
2,650       145.26 um      20.0 um                 1.18%                   (same grid)
2,700       147.96 um      30.8 um                 1.43%                   1.43%
2,725       149.31 um      36.3 um (11.3 um)       1.59%                   1.17%
2,750       150.66 um      41.6 um (16.6 um)       1.79%                   1.20%
2,800       153.36 um      52.4 um (27.4 um)       2.29%                   1.35%
2,850       156.06 um      13.2 um                 1.13%                   (same grid)
2,900       158.76 um      24.1 um                 1.28%                   1.28%
==========  =============  ======================  ======================  ========================

Figures are the worse rail's worst drop at a partition pin, at 1.25 times
the estimated power, with the height that the 6:1 ratio gives; the 2,725 row
has the chosen 740 rows, and the 2,900 row is release 1.0's outline at its
own power (108.9 mW). The
drop follows the distance from the outermost bump columns to the die's
edges: where it exceeds about 30 um, the outer half of P0 and P7 is fed from
one column only and the drop rises by up to 1.1 points. The first routed
partition of the derivative needs about 2,725 sites at 52% (run record:
release 1.1 first layout), which falls in that range.

Fix
---

The derivative's grid (flow/release_1_1/cluster_pdn.tcl) keeps release
1.0's grid script and changes one rule: the columns stand either with the
die's center on a column or with the center midway between two columns,
whichever brings the outermost columns nearer the edges (figures in
parentheses above). At release 1.0's outline the rule keeps the centred
column, and the estimate repeats release 1.0's figures exactly (1.14% VDD,
1.28% VSS). The pitch, the checkerboard, the pads, the straps and their
feed points are unchanged, and M7, M8 and M9 need no wider straps.

Result
------

At the chosen outline (2,725 sites by 740 rows, partition die 149.31 x
201.96 um):

::

   partition 105.6 mW each, top 11.9 mW on 27432 loads, supply 0.7 V
   bump columns 26, rows 4, pads 52 VDD and 52 VSS, 208 VDD feed points
   VDD partition worst 8.20 mV, 1.17 % at gen_partition\[1\].u_partition (232.9650, 103.6640)
   VDD top worst 7.41 mV, 1.06 % at PHY_EDGE_ROW_0_9_Left_2286 (1269.5400, 0.5400)
   VSS partition worst 7.16 mV, 1.02 % at gen_partition\[3\].u_partition (539.5850, 104.0480)
   VSS top worst 6.95 mV, 0.99 % at PHY_EDGE_ROW_755_9_Left_3041 (1269.5400, 204.3900)

The estimate reads low against sign-off: at release 1.0 it gave 1.28% at
1.25 times power where sign-off measured 1.74% at workload power on the
routed top, 1.70 times its figure per unit of power. Taken with that ratio,
the derivative's 1.17% corresponds to about 1.59% at sign-off, against the
top's share of 2.0%. The partition's own share is scaled from release 1.0's
sign-off (0.29% on the worse rail) by the power density, 84.5 mW on 30,155
um2 against 89.1 mW on 33,606 um2, to about 0.31% against 0.4%. Both stand
to be confirmed by the derivative's sign-off and by the project's drop at
1.25 times functional and shift power.
