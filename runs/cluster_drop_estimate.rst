Cluster drop estimate before placement
======================================

The static drop of the top's power grid was estimated on the cluster's
floorplan before the first placement, to settle the grid that the design
review asked for (bumps on one 50 um grid with the rails in a checkerboard,
fed on the straps under each pad). The run is ``make cluster-drop-estimate``.
Its figures are estimates, because the power rests on planned cell counts
and on the specification's SRAM figures, which stand for macros that have a
typical view only.

Method
------

The run builds the top's real floorplan and grid (the flow's own floorplan
and grid scripts) around eight stand-ins of the partition. A stand-in has the
partition floorplan's outline (122.202 x 162.0 um) and its supply on
horizontal M6 straps of 0.288 um with a VDD and VSS pair every 4.32 um, as the
partition grid has them, and it draws its power at those straps. The top's
logic is a uniform load of 22,140 buffers on the rows of the center region,
which share the top's power equally. Layer resistances are the platform's,
with M8 and M9 at M7's 0.401 ohm a square, because the kit gives them none.
Each rail is fed at 0.7 V (typical corner) by 1.6 um squares at the 168
crossings of its own M8 and M9 straps under its 42 pads. OpenROAD's static
solver (analyze_power_grid) then gives the voltage at every instance.

Power
-----

Cell power comes from the typical Liberty at 1.125 GHz. A DFFHQNx1 with its
data toggling 0.1 times a cycle draws 1.44 uW, its share of the clock tree
about 1.0 uW (1.5 fF of pin and wire switched every cycle, plus the tree's
buffers), and a logic cell 0.15 uW at 0.2 toggles a cycle with 1.5 fF of load.
A quarter of the partition's planned cells are taken to be flip-flops. The
top is counted from its first synthesis, which gave 20,249 cells with 4,330
flip-flops, more than the 14,000 planned (12.6 mW at 1.25 times).

===========  ========  ============  ===========  ============  =========  ================
Level        Cells     Flip-flops    Cells, mW    Macros, mW    Sum, mW    Times 1.25, mW
===========  ========  ============  ===========  ============  =========  ================
Partition    24,000    6,000         17.3         16.5          33.8       42.3
Top          20,249    4,330         13.0                       13.0       16.2
Cluster                                                         283.4      354
===========  ========  ============  ===========  ============  =========  ================

The partition's macros are 5 x 1.2 + 4 x 2.0 + 2.5 mW. Shift power is lower
than functional power, because at 100 MHz the clock share falls elevenfold
and the memories are idle, so functional power sets the analysis.

Results
-------

::

  partition 42.3 mW each, top 16.2 mW on 22140 loads, supply 0.7 V
  bump columns 21, rows 4, pads 42 VDD and 42 VSS, 168 VDD feed points
  VDD partition worst 7.18 mV, 1.03 % at gen_partition\[6\].u_partition (863.3130, 82.0640)
  VDD top worst 6.45 mV, 0.92 % at load_10304 (517.1310, 77.4900)
  VSS partition worst 7.43 mV, 1.06 % at gen_partition\[7\].u_partition (989.5150, 82.4480)
  VSS top worst 7.23 mV, 1.03 % at PHY_EDGE_ROW_0_9_Left_1845 (1052.6760, 0.0000)

The worst drop is 1.06% (7.43 mV, VSS, at P7's straps) at 1.25 times the
estimated power, against the top's share of 2.0%. At the workload's power it
would be about 0.85%. The worst top-level figure sits at an end cap in the
die's corner, which draws nothing and only reads the grid's voltage there.

Grid changes
------------

The first grid put four VDD and VSS pairs of 1.6 um straps, 0.4 um apart,
under each pad. pdngen warned that wide M8 and M9 straps need 1 um of space
(PDN-9521) and dropped most VSS straps without an error, so VSS read 7.0%
while VDD read 1.8%. With 1 um of space it still kept only the rail defined
first on each layer (VSS 7.6%, VDD 1.0%). pdngen keeps both rails once straps
of opposite rails stand 2.4 um apart, so each band became three pairs at a
4 um pitch (21.6 um, wider than the 16 um pad), and both rails then had all
their straps. M7 straps at a 10.8 um pair pitch gave 1.59%, so the pitch stays
at 5.4 um.

==============================================  =============  =======  =======
Grid                                            Outline, um    VDD %    VSS %
==============================================  =============  =======  =======
4 pairs, 0.4 um apart (VSS straps dropped)      1,014          1.82     7.01
3 pairs, 1.0 um apart (VSS straps dropped)      1,020          0.99     7.56
3 pairs at 4 um, M7 pairs every 10.8 um         1,045.7        1.52     1.59
3 pairs at 4 um, M7 pairs every 5.4 um          1,045.7        1.00     1.04
Same, center region of 40 um, top at 16.2 mW    1,055.6        1.03     1.06
Same, bands centered on the pads                1,055.6        1.03     1.06
==============================================  =============  =======  =======

The first two outlines come from the plan's partition size, the others from
the partition floorplan's (122.202 x 162.0 um). The last row is the grid and
outline that the flow keeps. The center region grew from 30 to 40 um once
the top's synthesis showed its area.

pdngen takes a strap's offset as its center line, while the grid script had
given it as the lower edge. Every band therefore stood 0.8 um west or south
of its pads, and the sign-off feed points, which the estimate also used, lay
on the edges of their straps. The offsets now center each band on its pads,
and the estimate takes the feed points from the grid script, which the
floorplan also writes out for the sign-off configuration. The drop did not
change beyond 0.06 mV::

  VDD partition worst 7.24 mV, 1.03 % at gen_partition\[0\].u_partition (66.1010, 82.0640)
  VSS partition worst 7.39 mV, 1.06 % at gen_partition\[7\].u_partition (989.5150, 82.4480)

Not covered
-----------

The estimate leaves out the partitions' own drop from their M6 straps down
to their cells (their share is 0.4%), the real spread of the top's cells and
current peaks under them, the clock tree's own current in the north channel,
and the resistance of the bumps, the pad layer and its vias. It assumes that
the chip's bump grid lands on the cluster as the specification gives it. No
routing or DRC ran on this grid, only placement. The V6 and V8 cut pitches
follow the known ASAP7 spacing rules and are still to be checked on the first
routed top.
