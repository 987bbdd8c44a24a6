Runs
====

One row per run that decided something, newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty;
hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area or cells
   * - sizing of the candidate list
     - partition
     - synthesis
     - +5 ps (detector alone, estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 41,805 detector cells at K = 2
   * - cluster drop estimate
     - cluster
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 1.06% (estimate)
   * - partition first pass
     - partition
     - GDS, full sign-off
     - -120 ps (scan_in only)
     - -0.26 ns
     - +2.5 ps
     - 0
     - 0 router markers, deck clean but for stock markers
     - 70,942 cells, 86.6% utilization
   * - cluster first placement
     - cluster
     - placement
     - +17.8 ps
     - 0
     - not timed
     - n/a
     - n/a
     - 4,107 top flip-flops, center region at 41%
   * - mutation survivors
     - cluster
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 and 16 of 20 mutants caught
   * - partition second pass
     - partition
     - GDS, full sign-off (OPEN on rtl)
     - +8.6 ps
     - 0
     - +5.9 ps
     - 0
     - 0 router markers, deck clean but for stock markers
     - 69,931 cells, 51.1% utilization
   * - mutation survivors, raced ring access
     - cluster
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26 of 30 and 17 of 20 mutants caught
   * - cluster first pass
     - cluster
     - GDS, full sign-off
     - +25.9 ps (flat +9.3 ps)
     - 0
     - +5.7 ps (flat +5.7 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on 621 of 3,105 windows
     - 27,094 top cells, center region at 48%

   * - partition third pass
     - partition
     - GDS, full sign-off (PASS)
     - +1.1 ps
     - 0
     - +5.9 ps
     - 0
     - 0 router markers, deck clean but for stock markers on 71 of 352 windows
     - 71,054 cells, 51.5% utilization
   * - cluster second pass
     - cluster
     - GDS, full sign-off (PASS)
     - +16.6 ps (flat -8.0 ps in shift)
     - 0
     - +12.5 ps (flat +9.7 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on 621 of 3,105 windows
     - 26,896 top cells
   * - cluster third pass
     - cluster
     - GDS, full sign-off (FAIL on levels alone, the partition's run stale)
     - +29.8 ps (flat +22.3 ps, shift +140.3 ps)
     - 0
     - +14.2 ps (flat +9.7 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on 621 of 3,105 windows
     - 27,763 top cells
   * - release run
     - both
     - GDS, full sign-off of both levels from a clean checkout (PASS, PASS)
     - partition +1.1 ps, top +37.8 ps (flat +22.3 ps)
     - 0
     - partition +5.9 ps, top +10.5 ps (flat +9.7 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 71,054 partition and 28,756 top cells
   * - closure pass
     - both
     - GDS with spare cells and the ECO stage, full sign-off of both levels
       (PASS, PASS)
     - partition +13.2 ps, top +38.4 ps (flat +17.4 ps)
     - 0
     - partition +6.3 ps, top +14.0 ps (flat +7.2 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 71,975 partition and 28,179 top cells, 51.9% utilization
   * - release 1.0
     - both
     - GDS, full sign-off of both levels and the hand-off set from a clean
       checkout at 3280aaa (PASS, PASS)
     - partition +13.2 ps, top +38.4 ps (flat +17.4 ps, shift +158.3 ps)
     - 0
     - partition +6.3 ps, top +14.0 ps (flat +7.3 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 71,975 partition and 28,179 top cells, 51.9% utilization

   * - area of the partition at release 1.0
     - partition
     - synthesis with modules kept apart
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,710 cells (56,126 flat), 13,530 registers, 5,388 delay-line bits

   * - release 1.1 second W read
     - partition
     - RTL and synthesis (modules kept apart and flat)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,307 cells (-819) and 13,803.7 um2 (-352) in the flow's synthesis,
       12,396 registers (-1,134)
   * - release 1.1 partition units, sizes and tests
     - partition
     - RTL and synthesis (modules kept apart and flat)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,169 cells kept apart, 51,859 flat (the other units' levers)
   * - release 1.1 first synthesis
     - partition
     - synthesis of the whole derivative
     - -203 ps (estimate, port path as in release 1.0)
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,038 cells, 10,811 registers, 7,070 um2 of cells
   * - release 1.1 mutants, coverage and unit testbenches
     - both
     - RTL, the sign-off command's lock, design, bench, coverage and
       mutants at both levels (PASS, PASS), and the unit testbenches under
       make
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 26 of 30 and 19 of 20 at each level, lines 99.6% and 99.8%,
       branches 99.2% and 99.6%
   * - drop estimate of release 1.1 before its outline
     - cluster
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 1.17% at 1.25 times power (estimate), 1.59% on release 1.0's grid
   * - release 1.1 first layout
     - both
     - ECO stage (partition three times, top once)
     - partition +7.8 ps (ECO stage), +10.6 ps (sign-off timing), top +36.0 ps
     - 0
     - partition +11.0 ps, top +14.6 ps
     - 0
     - not run
     - partition 51.53% (52.15% at 734 rows), die 30,155 and 272,113 um2
   * - release 1.0 after the release variables
     - both
     - GDS and the partition's full sign-off from a clean checkout at 852b910
       (the cluster's stopped after mutants)
     - partition +13.2 ps, as release 1.0
     - 0
     - partition +6.3 ps, as release 1.0
     - 0
     - partition as release 1.0
     - 135 partition figures equal to release 1.0's
   * - release 1.1
     - both
     - GDS, full sign-off of both levels and the hand-off set from a clean
       checkout at 7fb0480 (PASS, PASS)
     - partition +19.8 ps, top +35.2 ps (flat +27.6 ps, shift +205.7 ps)
     - 0
     - partition +1.9 ps, top +14.0 ps (flat +10.4 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 61,455 partition and 29,755 top cells, 51.3% utilization
   * - top at release 1.1, per unit
     - cluster
     - synthesis with modules kept apart, partition a black box
     - -70.9 ps (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,298 top cells, 21,763 of them the matrix pipeline; 3,829 hold
       buffers in the routed release 1.1 top
   * - cluster run reset_ring in the event simulator
     - cluster
     - RTL, the cluster testbench's reset_ring in both simulators
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - a race of the testbench on a clk edge, passing with the reset's own
       beat taken out; no RTL change
   * - release 1.2 first synthesis
     - cluster
     - synthesis, levers one at a time
     - -41.1 ps (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,205 top cells against 20,882, matrix pipeline 15,671 cells alone
   * - drop estimate of release 1.2 before its outline
     - cluster
     - floorplan, five center widths
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.18% on VDD at a 1,267.11 um die, 1.23 to 1.55% below 1,266.0 um
       (estimate)
   * - release 1.2 schedule
     - cluster
     - RTL, enumeration and nine monitored bench runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - least spacing of sums 31 cycles, deadline margin 23 cycles at hop 4
   * - release 1.2 top equivalence
     - cluster
     - placed, routed and synthesized top against its RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equivalent, with the partitions as boxes
   * - releases 1.0 and 1.1 after release 1.2's edit
     - both
     - GDS, full sign-off of both levels from clean checkouts at 3bba8e5
     - partition +13.2 and +19.8 ps, top +38.4 ps (1.0)
     - 0
     - partition +6.3 and +1.9 ps, top +14.0 ps (1.0)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - recorded figures equal to releases 1.0 and 1.1
   * - release 1.2
     - both
     - GDS, full sign-off of both levels and the hand-off set from a clean
       checkout at ecccbff (PASS, PASS)
     - partition +19.8 ps, top +33.3 ps (flat +27.6 ps, shift +295.0 ps)
     - 0
     - partition +1.9 ps, top +13.9 ps (flat +10.4 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 61,455 partition and 23,002 top cells, die 270,959 um2
   * - release 1.3 first revision
     - both
     - revision stage on copies of release 1.2's databases, the
       partition's whole sign-off (PASS)
     - partition +19.8 ps (sign-off), top +22.7 ps (stage's extraction)
     - 0
     - partition +2.0 ps (sign-off), top +14.0 ps (stage's extraction)
     - 0
     - 0 router markers
     - 2 and 6 spares connected, no cell added, removed, resized or moved
   * - release 1.3
     - both
     - GDS, full sign-off of both levels and the hand-off set from a clean
       checkout at f71b02e (PASS, PASS); 54 of 57 project checks, all 57 in
       one pass after the fix of 3
     - partition +19.8 ps, top +33.3 ps (flat +27.6 ps, shift +295.0 ps)
     - 0
     - partition +2.0 ps, top +13.9 ps (flat +10.4 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 61,455 partition and 23,002 top cells, 8 spares connected, 8 and 15
       nets rerouted
   * - release 1.4
     - both
     - GDS, full sign-off of both levels from a clean checkout at 9d2ca22
       (PASS, PASS); 49 of 50 project checks, the partition's layout
       check failing at 52.1% utilization
     - partition +12.1 ps, top +40.7 ps (flat +30.9 ps, shift +229.6 ps)
     - 0
     - partition +5.1 ps, top +13.3 ps (flat +11.5 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 62,181 partition and 21,656 top cells, die 270,959 um2
   * - release 1.4 partition ECO stage
     - partition
     - ECO stage without the hold repair's padding on a copy of the release
       run's routed partition, the partition's whole sign-off in the working
       tree (28 passed, record failed for want of a recorded row)
     - +15.7 ps
     - 0
     - +4.9 ps
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 61,508 cells, utilization 51.9%
   * - release 1.4, second release run
     - both
     - GDS, full sign-off of both levels from a clean checkout at 6861132
       (PASS, PASS); 50 of 50 project checks
     - partition +15.7 ps, top +41.1 ps (flat +30.9 ps, shift +235.0 ps)
     - 0
     - partition +4.9 ps, top +12.5 ps (flat +10.0 ps)
     - 0
     - 0 router markers, LVS clean, DRC clean on the sampled windows
     - 61,508 partition and 22,210 top cells, utilization 51.9%, die
       270,959 um2

Each run named in the table has a record of the same title in this folder,
and the two mutation rows share one, as do the two rows of release 1.4. The sign-off command writes the
recorded figures of the last whole run of each level to ``signoff.csv``
(``signoff run --record``). A release's record comes with the manifest of its
hand-off set, which ``make cluster-manifest`` writes: the size, SHA-256 and
writer of every file.
