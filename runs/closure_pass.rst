Closure pass
============

This pass adds spare cells and an ECO stage to both levels, on the frozen
RTL, and signs both levels off again with the outline goals of the limits.
The flow was run on the working tree while the hand-off checks were merged
(commits ecbfc94 to 3280aaa, none of which after ecbfc94 changes a layout
step), and each level's sign-off ran on its result. The release 1.0 run
rebuilt both levels from a clean checkout at 3280aaa and gave the same
layouts (run record: release 1.0).

Spare cells
-----------

Placement adds the spare groups after its first repair, where the logic is,
and legalizes them with the rest (specification, section Spare cells):

::

    partition  spares: 58 groups, 928 cells, 100.6 um2, 1.00% of 10032 um2 of logic
    top        spares: 21 groups, 336 cells, 36.4 um2, 0.98% of 3701 um2 of logic

The partition's groups lie over the logic between the memory rows, from
(7, 83) to (151, 116) um, and the top's in the center region between
x = 655 and 687 um. Legalizing them moved the partition's cells by 0.2 um
on average and 36 um at most. The routed partition fills 51.9% of its
core (11,348 um2 of cells, 142 um2 of taps and 5,535 um2 of memories) against
the limit of 52%. The sign-off's structure, constrained and clocks checks
accept the spares without an entry, and the project's chain checks leave
them out by name.

ECO stage
---------

The stage timed every sign-off mode at the slow and the fast corner on the
routing stage's extraction. Nothing missed its margins of 10 ps of setup
and 5 ps of hold, and no limit was broken, so at both levels it kept the
routed layout unchanged:

::

    eco: every scene meets the margins, and the routed layout is kept unchanged

So the figures after the stage are those before it. func, capture, bist and
tap read the same worst paths, because they differ only in case analysis
that no worst path crosses.

=========  =====  ==========  ==========  ==========  ============
Level      Mode   Setup, SS   Hold, SS    Setup, FF   Hold, FF
=========  =====  ==========  ==========  ==========  ============
partition  func   +11.0 ps    +19.7 ps    +107.5 ps   +6.7 ps
partition  shift  +2,292 ps   +19.7 ps    +2,385 ps   +6.7 ps
top        func   +30.9 ps    +36.1 ps    +268.8 ps   +14.4 ps
top        shift  +172.9 ps   +36.1 ps    +516.5 ps   +14.4 ps
=========  =====  ==========  ==========  ==========  ============

Capture, bist and tap give the figures of func at both levels. No scene has
a slew, capacitance or fanout violation.

The repair branch did not run on these layouts, so it was run once on a
copy of the routed partition with the margins raised to 25 ps of setup and
12 ps of hold. It repaired 38 setup and 34 hold ends with 77 buffers, 1,364
hold buffers and 596 resized cells, routed the changes with no marker left
in 56 s, and extracted and timed again:

====================  ==========  ===========
Figure                Before      After
====================  ==========  ===========
setup, func, SS       +11.0 ps    +3.5 ps
setup between         +11.0 ps    +18.8 ps
registers, SS
hold, func, FF        +6.7 ps     +9.0 ps
design area           17,025 um2  17,130 um2
====================  ==========  ===========

The hold buffers went onto the scan inputs' at-speed paths and took setup
from them, and the area passed the 52% limit (52.2%). That is why the
stage's margins stay at 10 ps and 5 ps (review row 41).

Worst paths
-----------

The worst ends of the partition's sign-off are scan inputs that its own
constraints time at speed, the chain's data arriving 650 ps after the edge.
Beside them, the worst path inside each main unit at the slow corner, in
the ECO stage's timing:

==========================  ===============  ======================================
Unit                        Setup slack, SS  Worst path and what limits it
==========================  ===============  ======================================
search (partition)          +11.0 ps         a target unit's sum: an XNOR with a
                                             fanout of 18, five full adders and
                                             the carry resolution, 18 cells in
                                             771 ps, with the capturing clock
                                             48 ps earlier than the launching one
whitener (partition)        +14.0 ps         a product into z (``product[0]`` to
                                             ``z_imag``): 26 cells, capturing
                                             clock 54 ps earlier
covariance (partition)      +31.1 ps         the terms into the write data
                                             (``term[1]`` to ``write_data``):
                                             25 cells, capturing clock 56 ps
                                             earlier
registers into the spine    +100.1 ps        the partition's strap register to
(partition)                                  the LLR output register: 19 cells
spine (partition)           +286.2 ps        the spine's reset register to the
                                             LLR valid register: 12 cells
matrix pipeline (top)       +30.9 ps         a Schur step into the diagonal of
                                             column 0: 20 cells in 729 ps, with
                                             the capturing clock 123 ps earlier,
                                             66.5 ps of it given back as
                                             reconvergence pessimism
spine head (top)            +238.7 ps        the head's reset register to the LLR
                                             registers: 14 cells
spine hops, partition to    +275.1 ps        P2 to P3 through three buffers in
partition (top)                              the channel, with the partitions'
                                             own arcs on both sides
spine head to partitions    +177.0 ps        an input register to P4 across the
(top)                                        north channel: 7 cells
TAP (top)                   +7,363 ps        the 20 ns TCK period
==========================  ===============  ======================================

In shift every unit has several nanoseconds of slack at the 10 ns period.
The search and the matrix pipeline are the real limits of the design, with
11 ps and 31 ps at the slow corner.

Sign-off
--------

::

    SIGNOFF PASS demapper_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
          setup/func/SS pass 0.013183 ns (at least 0), scan_in[7] to u_detector.u_search.u_shared.level_prior[0][5]$_DFF_P_/SI
          hold/func/FF pass 0.006323 ns (at least 0), scan_in[3] to u_detector.priors_hold[109]$_DFFE_PP_/SI
          drop/VDD pass 0.26886 % (at most 0.4); drop/VSS pass 0.29257 % (at most 0.4)
          goals: die_area_um2 33606 (at most 33650)
          the deck ran on 71 of the die's 352 windows; 89544 markers lie in 12 rules that stock blocks break too
    SIGNOFF PASS demapper_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
          setup/func/SS pass 0.038444 ns (at least 0), u_matrix.u_column2.scaling_first$_DFF_P_/QN to u_matrix.u_column2.partial_a[35]$_DFFE_PP_/D
          hold/func/FF pass 0.014 ns (at least 0), u_registers.loading[9]$_DFFE_PP_/QN to u_registers.loading[3]$_DFFE_PP_/SI
          drop/VDD pass 1.7397 % (at most 2); drop/VSS pass 1.7399 % (at most 2)
          goals: die_area_um2 3.0138e+05 (at most 3.015e+05)
          levels demapper_partition pass build/signoff/demapper_partition/report.json says PASS

==========================  ==================  ==================  ==================  ==================
Figure                      Partition, before   Partition, now      Top, before         Top, now
==========================  ==================  ==================  ==================  ==================
setup slack, SS             +1.1 ps             +13.2 ps            +37.8 ps            +38.4 ps
hold slack, FF              +5.9 ps             +6.3 ps             +10.5 ps            +14.0 ps
placed cells                71,054              71,975              28,756              28,179
cell area                   11,232 um2          11,348 um2          4,218 um2           4,177 um2
utilization                 51.5%               51.9%               center region       center region
clock-pin slew, TT          31.6 ps             31.2 ps             32.6 ps             31.7 ps
power (workload, TT)        88.4 mW             89.1 mW             717 mW              722 mW
static drop VDD, VSS        0.27%, 0.29%        0.27%, 0.29%        1.73%, 1.73%        1.74%, 1.74%
==========================  ==================  ==================  ==================  ==================

"Before" is the release run at 6b20deb. The partition's worst setup end
gained 12 ps, and the top's hold 3.5 ps, from the new placements around the
spare groups, not from a change aimed at them. Both sign-off runs also
passed their record check against the figures of 6b20deb, within 2%.

Project checks
--------------

Every project check passed on these layouts and failed on its damaged
input, among them the flat timing (setup +17.4 ps, hold +7.2 ps), the drop at
1.25 times power (1.351% and 1.468% in func, 0.677% and 0.769% in shift) and
the new hand-off checks. The release 1.0 run repeated them all from a clean
checkout, and its record gives the figures. The hand-off constraints check
first failed here at FF by 1.9 ps, which led to the constraints of each
corner (review row 42).

Not checked
-----------

The DRC deck ran on a sample of windows at both levels, as the sign-off
command draws them, and the memories have no layout. The repair branch of
the ECO stage ran only on the copy described above, not in the flow, and
its margins come from one layout of each level.
