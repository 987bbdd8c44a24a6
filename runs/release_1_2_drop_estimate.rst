Drop estimate of release 1.2 before its outline
===============================================

Release 1.2's top needs a center region of about 30.3 um, where release 1.1
has 40 um, so the die could narrow by up to 15 um. The bump grid's columns
stand midway about the die's center or on it, whichever brings the
outermost columns nearer the edges (specification, section Floorplan
(release 1.1)), and a 16 um pad must lie within the die. The drop estimate
(``make RELEASE=1.2 cluster-drop-estimate CENTER_WIDTH=W``) solved release
1.1's grid around its partition at 1.25 times release 1.1's measured
workload power: 107.1 mW a partition and 13.0 mW for the top, release 1.1's
top, which bounds release 1.2's smaller one.

=============  ===========  =======  ====  =====================  =====================
Center (um)    Die (um)     Columns  Pads  Worst VDD, partitions  Worst VSS, partitions
=============  ===========  =======  ====  =====================  =====================
24.9           1,257.39     25       100   1.23%                  1.38%
30.0           1,262.52     25       100   1.31%                  1.46%
33.48          1,265.98     25       100   1.36%                  1.55%
33.52          1,266.03     26       104   1.17%                  1.04%
34.6           1,267.11     26       104   1.18%                  1.04%
40.0 (1.1)     1,272.51     26       104   1.17%                  1.04%
=============  ===========  =======  ====  =====================  =====================

From the log at 34.6 um::

    partition 107.1 mW each, top 13.0 mW on 22860 loads, supply 0.7 V
    bump columns 26, rows 4, pads 52 VDD and 52 VSS, 208 VDD feed points
    VDD partition worst 8.24 mV, 1.18 % at gen_partition\[4\].u_partition (727.4950, 103.6640)
    VSS partition worst 7.30 mV, 1.04 % at gen_partition\[3\].u_partition (539.5850, 104.0480)

Below 1,266.0 um the outermost pads leave the die and the grid keeps 25
columns. The estimate then reads 1.23 to 1.55%. In release 1.1 the
sign-off's ir check gave 1.75% on VDD and 1.72% on VSS at workload power
where the estimate at 1.25 times that power gave 1.17% and 1.04%, ratios of
1.50 and 1.65. Scaled so, the narrower grids give 1.85 to 2.04% on VDD and
2.28 to 2.56% on VSS, over the top's 2.0% share, so the die stays at
1,266.0 um or wider. The estimate takes each partition's current over all
of its pins, and serves only to compare grids.

The center was then set to 34.6 um, not 33.52, because the first routed
layout at 33.52 um left 188 V6 cut-spacing markers on VSS at x = 648.81 um:
the east partitions stood off release 1.1's phase to the 5.4 um M7 pitch,
and the core grid's M7 pair beside P4 crossed the edge of P4's halo. At 34.6
um, one pitch narrower than release 1.1's center, the same layout routed
with no marker (run record: release 1.2).
