Release 1.1 first layout
========================

The derivative's partition was taken through the flow three times to set its
outline, and the top once on the chosen outline. Each run is
``make RELEASE=1.1 partition-eco`` (and ``cluster-gds``) with the core size
of flow/release_1_1.mk; slack is the flow's at the slow corner with 5%
derates and 27 ps of setup uncertainty, and the ECO stage's at every mode
and corner on the routed wires.

Runs
----

==================  =============  ==========  ==========  ============  ==================  ===============
Core                Placement WNS  Tree WNS    Route area  ECO before    ECO after           Utilization
==================  =============  ==========  ==========  ============  ==================  ===============
2,900 x 776 sites   -69.4 ps       0 ps        not routed  not run       not run             46% at the tree
2,725 x 734 rows    -64.6 ps       0 ps        15,143 um2  +9.4 / +0.6   +10.4 / +7.9 ps     52.15%, over
2,725 x 740 rows    0 ps           -13.3 ps    15,049 um2  +7.1 / +6.9   +7.8 / +11.0 ps     51.53%
==================  =============  ==========  ==========  ============  ==================  ===============

ECO figures are worst setup at SS and worst hold at FF over the five modes.
The first run kept release 1.0's outline to measure the growth: 9,423 um2 of
cells after the clock tree against 7,070 um2 from synthesis, 33% as in
release 1.0. Its placement missed by 69.4 ps, 7.8% of the period, on the
paths from a layer's error registers through the square and the metric sum
into ``child_metric`` (the root's and layers 2 to 7 alike), which the
placement's repair of the next stage closed.

The second run sized the core from that growth for 52%. Routing left it at
51.93%, and the ECO stage repaired hold on the at-speed scan inputs and a
setup end in the search, which took it to 52.15%, over the limit. The third
run adds six rows. Its placement met, its tree stage missed by 13.3 ps (1.5%
of the period) before routing, and the ECO stage repaired four scenes to
+7.8 ps of setup and +11.0 ps of hold, below the setup margin of 10 ps but
not below zero. Sign-off's timing on that layout (``--only
slack,electrical,placement``) read +10.6 ps of setup and +10.7 ps of hold.

The search's root and layers limit the partition at +7.8 ps (ECO stage,
unit ``search``), then the whitener at +10.7 ps and the covariance
accumulator at +19.2 ps.

Outline
-------

The partition's die is 149.31 x 201.96 um (30,155 um2 against 33,606), its
core 147.15 x 199.80 um. The top, on its own floorplan and the derivative's
grid, is 1,272.51 x 213.84 um (272,113 um2 against 301,383), 5.951:1. Its
ECO stage found +36.0 ps of setup and +14.6 ps of hold and repaired
nothing. The drop estimate behind the top's grid is the run record "Drop
estimate of release 1.1 before its outline".

Register names
--------------

The sign-off's rtl check then failed on that layout: 126 of 10,697
registers' next states differed from the RTL and 135 had no partner, all in
six arrays (the shared layer's errors, the level products and errors of
layers 6 and 7, and the late W33 line), whose rows synthesis had joined
under one name while the RTL reader keeps them apart. The sign-off's own
equivalence with the synthesized netlist passed, so the logic was right and
the pairing wrong. The arrays of every layer were added to the derivative's
list of arrays kept apart (flow/release_1_1.mk), the register list was
generated again, and the partition was built again on the same outline.
Synthesis then gave 47,520 cells, the ECO stage raised setup from +8.4 to
+14.6 ps and left hold at +6.6 ps, the core is 51.3% full, and the rtl check
passes with 1,054 of 34,105 points resting on random runs. That layout is
the release's (run record: release 1.1).
