Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases was read against the plan later. Each row gives the
failing case, its severity, the fix now in the specification (or the reason
for none) and the test or run that covers it. Bench runs are those of the
cluster testbench (specification, section Verification).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A bit error turns tag {0,2} into {1,2}. If vectors were taken by tag,
       partition 1 would take two vectors one beat apart and partition 0
       none, and a lane 0 tag naming partition 5 would reach no partition.
     - serious
     - Vectors are taken by slot and processed under the slot's pair. A tag
       that differs only sets the sticky bit TAG_ERROR.
     - bench run ``tags``
   * - 2
     - After ``rst_n`` the first window is partial and adds onto unreset
       rows, yet ``llr_valid`` rose after 128 vectors, so saturated or
       unknown LLRs were flagged valid.
     - serious
     - The first update of a window writes. Window 0 is never sent.
       ``llr_valid`` rises with each pair's vector 96, at its 225th vector.
     - bench run ``workload`` (first valid output equals the model's), and
       the gate-level runs from random starts
   * - 3
     - Quasi-static configuration qualified by a toggle: after writes A then
       B, a reset of the ring domain alone left the clk side with B or A,
       depending on the parity of earlier writes.
     - serious
     - The clk side loads every configuration register when its own reset
       ends and loads the defaults on the synchronized ring reset.
     - bench runs ``reset_ring`` and ``reset_core``
   * - 4
     - A fixed four-slot plan on the single-port coefficient memory: with the
       stream stopped after a window close the coefficient write waited for
       the next vector, and ring writes of priors with no traffic never
       completed.
     - serious
     - Reads are tied to vector arrivals. A coefficient write, then a ring
       access, takes any free cycle, at most three cycles late. The latency
       monitor sets LATE_COEFFICIENT and an assertion fires past 96 cycles.
     - bench run ``bubbles``, and the latency assertion in every run
   * - 5
     - Modes shift and capture defined no ``tck`` and mode bist no
       ``ring_clk``, so the TAP's and ring's registers were unclocked.
     - serious
     - All three clocks are defined in every mode (the partition has no
       ``tck``). Modes differ in periods, relations and case analysis.
     - the early sign-off run on both levels in CI, then the full sign-off in
       all five modes
   * - 6
     - After an ``rst_n`` released partway through the rotation each pair
       counted from its own first vector, so two sums collided on the sum
       bus and one missed the 96-cycle bound.
     - serious
     - The spine head aligns on the beat with tags {0,0} and {4,0}, and a
       frame-start marker gives every partition the same origin.
     - bench run ``align`` (release in each of the 32 beat positions,
       latency assertion on)
   * - 7
     - One 50 um bump grid with alternating rails gives each rail bumps 71 um
       apart, which scales to 2.3% to 4.7% drop in the top, over its share.
     - serious
     - The rails form a checkerboard, M8 and M9 form a mesh of 2 um straps
       with the rails alternating every 5 um, so that two straps of each
       pad's own rail lie under it, and drop is fed at their crossings under
       each pad. The split is 0.4% partition and 2.0% top. A drop estimate on
       the floorplan grid comes before placement.
     - the drop estimate in runs/, then the sign-off drop check and the
       project's 1.25 times analysis for functional and shift power (run
       record: cluster second pass)
   * - 8
     - Every macro pin is on M4 on one vertical edge, so abutted macros face
       each other's obstructions and pins have no access.
     - minor
     - Macros stand in MY and R0 pairs facing a shared pin channel of about
       10 um that opens into the logic band.
     - the floorplan check in CI, and global routing with no overflow at the
       macro pins
   * - 9
     - A growth allowance of 15% left out the hold buffers on about 1,000
       SRAM inputs, so the core would end near 55% utilization.
     - minor
     - Size for about 30% growth. The outline is fixed from the first routed
       partition.
     - the utilization check on the routed partition
   * - 10
     - BIST entered while traffic runs: LLRs built from March data reach the
       FEC, and March C- overwrites coefficients and priors.
     - minor
     - While ``bist_run`` is set a partition ignores ``eq_valid`` and its LLR
       slot is empty. ``rst_n`` and a prior reload follow a run.
     - bench run ``bist_traffic``
   * - 11
     - An IDCODE manufacturer field set as a parameter cannot change in a
       hardened GDS, LEF, Liberty and netlist.
     - minor
     - Version and part number are fixed in the RTL and the manufacturer
       identity comes from the strap inputs ``idcode_manufacturer``.
     - bench run ``tap`` and the TAP-driven netlist run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - With TCK stopped, a ``trst_n`` pulse cannot clear a TAP whose flops
       reset synchronously, so a random BIST_CTRL run bit at power-up holds
       the partitions in BIST and no LLR ever leaves.
     - serious
     - The TAP state, instruction and BIST_CTRL registers reset
       asynchronously from ``trst_n``. They are not on scan chains.
     - bench run ``tap`` (trst_n pulse with TCK stopped) and the TAP unit
       bench (``make unit-tap-controller``)
   * - 13
     - A release synchronizer on ``trst_n`` holds this TAP in
       Test-Logic-Reset for two edges after release, so it falls out of step
       with the other devices on the chain.
     - serious
     - ``trst_n`` releases the TAP directly, with TMS held high while it
       rises as IEEE 1149.1 requires.
     - bench run ``tap`` (TMS 0, 1, 0, 0 right after release reaches
       Shift-DR) and the TAP unit bench (``make unit-tap-controller``)
   * - 14
     - ``rst_n`` during a BIST_STATUS read cleared the fail flags while the
       TAP's synchronized done was still high, so a failed macro read as
       good.
     - serious
     - The fail flags are kept through ``rst_n`` and cleared only when a run
       starts, and the minimum ``rst_n`` length lets the TAP see done fall.
     - bench run ``tap`` (reset before and across a status capture) and the
       TAP unit bench (``make unit-tap-controller``)

Review of the grown outline
---------------------------

The partition's outline grew to 158.76 x 211.68 um for 52% utilization, its
M5 straps went to a pitch of 1.08 um, and the covariance read row gained a
register. The cases below were worked through the specification as it stood
after that change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The section on the cluster floorplan still gave the old stripe of
       1,055.6 x 173.9 um, narrower than the eight new partitions alone
       (1,270.1 um).
     - serious
     - The stripe is 1,348.11 x 223.56 um (6.03 to 1), derived in the
       section Cluster floorplan, grid and drop from the partition's
       abstract, which the floorplan script reads.
     - the project's outline check on the routed top, and ``make
       cluster-early``
   * - 16
     - Bump columns and rows as first placed stopped at 1,038.6 um and
       172.7 um, so the east 310 um and the north row of macros had no M8 or
       M9 band.
     - serious
     - The grid script places the bump sites by query across the whole die
       on the 50 um grid, and the feed points of the drop analysis are
       written from that grid (432 points).
     - sign-off ir check at the top, and the project's drop analysis at
       1.25 times power (both missed in the run record cluster first pass,
       and pass on the mesh of the run record cluster second pass)
   * - 17
     - The chain's return from P7 to ``scan_out`` grew from about 1.0 to
       1.3 mm, against 973 ps between the opening of P7's lockup latch and
       the port's 40% budget in shift.
     - serious
     - First no change in the design, with the return buffered along the
       north channel and the shift mode timed at every layout step. The
       routed return took 718 ps and the flat timing missed it by 8.0 ps on
       scan_out[1] (run record: cluster second pass), so the chains now end
       in P4 (row 30).
     - sign-off slack at the top in mode shift and the flat timing (run
       record: cluster third pass)
   * - 18
     - The top's drop estimate rested on 42.3 mW a partition from the
       planned cell count, while the routed partition draws 87.1 mW.
     - minor
     - The estimate was repeated on the new outline (1.25% on VSS, 1.33% in
       the top's rows), and again on the mesh with 1.25 times the routed
       power (1.28% on VSS); the sign-off ir check on measured power
       replaces it.
     - sign-off ir check at the top, and the project's drop analysis at
       1.25 times power (both missed in the run record cluster first pass,
       and pass in the run record cluster second pass)
   * - 19
     - A strap pitch of 1.08 um is 22.5 M5 tracks, so every second strap
       pair sits half a track off and two or three of each eight scan pins
       face a strap.
     - minor
     - No change. The router reaches every pin with no marker left and the
       deck finds no error beyond the stock markers on the routed
       partition.
     - router markers, sign-off routing and drc on the partition (run
       record: partition second pass)
   * - 20
     - Partition pins and origins lie off the top's tracks by up to 0.032 um
       on M4 and 0.016 um on M6.
     - minor
     - No change. The top's router connects every partition pin with no
       marker left.
     - router markers at the top, and sign-off routing and lvs at the top
       (run record: cluster first pass)
   * - 21
     - The text on the core size gave 32% of growth and a miss of 2.3, where
       the area grew by 2.5 over the plan.
     - minor
     - The section Core size gives the routed figures, 2.3 in cells and 2.5
       in area.
     - run record: partition second pass

Review of the grid mesh and the reset bypass
--------------------------------------------

The top's grid above M6 became a mesh of 2 um straps on M8 and M9 with more
M7 over the partitions, and the reset synchronizers' test-mode bypass took a
gate of its own for the port's path. The cases below were worked through the
specification and the routed top after that change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - pdngen leaves the core grid's M7 out over each partition and its halo,
       so the two added pairs gave a pair at 1.8 um and 3.6 um in turn, not
       every 1.8 um, and an M6 strap's middle lay up to 1.8 um from the next
       M7 strap of its rail.
     - minor
     - The partition grid places three pairs to the core pitch, in line
       with the core grid's own.
     - sign-off ir check at the top (run record: cluster second pass)
   * - 23
     - The layer table gave the core M7 over the whole cluster, while the
       halos leave no full-height M7 in the 4 um channels, and it left out a
       0.5 um M8 VDD strap in the north channel.
     - minor
     - The table says where each M7 grid stands and lists the strap.
     - section Cluster floorplan, grid and drop
   * - 24
     - The M9 straps and their pins ended 9 nm beyond the die at both ends,
       so the abstract's pins lay outside its outline.
     - minor
     - The grid script cuts the M9 straps and pins back to the die after
       pdngen.
     - sign-off grid and routing checks at the top (run record: cluster
       second pass)
   * - 25
     - The text said that the top routes on M7 over the partitions, where
       the partition grid's M7 straps leave no room.
     - minor
     - The text says that the top routes no signal over a partition. The
       routed top has no M7 signal wire over one.
     - section Cluster floorplan, grid and drop
   * - 26
     - Mirrored about the x axis, or placed at the die's own pitch of
       1,348.11 um, the cluster's bump sites would take the other rail or
       leave the chip's 50 um grid.
     - minor
     - The specification asks for R0 or MY at an x pitch that is a multiple
       of 50 um.
     - section Cluster floorplan, grid and drop
   * - 27
     - The bypass gates pulse the reset when test_mode rises under a
       released reset with the synchronizer at 1, and another mapping could
       pulse when test_mode falls, as the testbench did with traffic
       running.
     - minor
     - test_mode may change only while rst_n and ring_rst_n are both
       asserted, and the testbench follows that rule.
     - bench run ``reset_ring``
   * - 28
     - The scan rule named only the first synchronizer stages as unscanned,
       while both stages of the top's two reset synchronizers have an
       asynchronous reset that no ASAP7 scan flip-flop offers.
     - minor
     - The rule names them.
     - section Scan; the project's scan shift simulation, which traces
       every chain
   * - 29
     - The grid script's comment gave 21 bump columns, where it places 27.
     - minor
     - The comment gives 27.
     - the feed points written by the floorplan (432)

Review of the chain order and the hand-off views
------------------------------------------------

The cluster's chains used to pass P0 to P7 and return from P7 at the east
end. They now pass P0 to P3, the top's share, then P7 back to P4, and
return from P4 beside the center. The cases below were worked through the
specification, the constraints, the flow and the routed top after that
change, and through the hand-off views against the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - With the chains ending in P7, the return to ``scan_out`` crossed the
       whole stripe (718 ps routed) in the 973 ps that the lockup latch and
       the 40% budget leave, and missed by 8.0 ps in the flat timing.
     - serious
     - The chains pass P7 to P4 after the top's share and end in P4.
     - flat timing in mode shift at SS and the top's sign-off (run record:
       cluster third pass)
   * - 31
     - The cluster's layout check still demanded the order P0 to P7, so it
       would report every chain of the new layout as a fault, and its
       damaged-input run would fail for that reason instead of the cut
       flip-flop.
     - serious
     - The check demands P0 to P3, then P7 to P4, with the top's run between
       P3 and P7.
     - the project's layout check of the cluster and its damaged input
   * - 32
     - The sign-off configuration's reasons for the held scan inputs and the
       lockup latches named P4 as the partition after the top's share.
     - minor
     - They name P7. The held pins' pattern covers every partition, so the
       comparison was not affected.
     - the cluster's sign-off (equiv, structure)
   * - 33
     - The partition's own ``scan_out`` budget (T / 4 outside) lets the
       path from the last latch to the pin take up to 2.47 ns after the
       latch opens in shift, while the routed return from P4 to the west
       edge (about 545 ps) leaves about 430 ps of the 973 ps for it. A
       partition that passes its own sign-off could then miss at the top.
     - minor
     - No change in the budget. The specification states that the top's
       sign-off, with the partition's view, and the flat timing hold the
       chain end.
     - the top's sign-off and the flat timing in mode shift
   * - 34
     - The specification gave the cluster chains as 13,977 to 14,090
       flip-flops (0.81%), where the traced chains hold 14,010 to 14,065
       (0.39%).
     - minor
     - The text gives the traced figures.
     - the project's layout check of the cluster (chain spread)
   * - 35
     - The specification's partition scan rules took the domains smallest
       first, each in its own strips, while the flow runs the domain of
       ``clk`` through all chains and puts the others as one block into the
       nearest chain, so that every chain starts and ends on the tree of
       ``clk``.
     - minor
     - The text describes the flow.
     - the partition's layout check (chain structure) and the scan shift
       simulation of the partition
   * - 36
     - The top's core was the whole die, so the rails on its edge, the
       grid's M5 straps and its M3 fill reached up to 23 nm beyond the north
       and south edges, and the abstract's obstructions with them, outside
       the outline that its SIZE gives.
     - minor
     - The core stands one row inside the die at the north and south edges.
     - the merged GDS, whose top cell ends on the outline (run record:
       release run)

Review of the spare cells, the ECO stage and the hand-off checks
----------------------------------------------------------------

Both levels gained spare cells and an ECO stage between routing and GDS, and
the hand-off gained timing views for every mode and the checks that hold
the set to the layout. The cases below were found while these were built
and run, and each was worked through the flow and the routed layouts of the
closure pass.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - A spare flip-flop with its clock tied low is a register without a
       clock, which the sign-off's constraint check refuses, and one marked
       dont_touch on a clock net stops the tree builder.
     - serious
     - The spare flip-flops take ``clk`` and are the only spare cells
       without dont_touch. Their data, scan input and scan enable are tied
       low.
     - the sign-off's structure, constrained and clocks checks at both
       levels (run record: closure pass)
   * - 38
     - A spare scan flip-flop is on no chain, so the layout checks and the
       floorplan check would count it as a scan flip-flop left off the
       chains.
     - minor
     - The checks leave out cells named ``spare_*``, and the spares are
       added after the chains are stitched.
     - the project's layout checks of both levels and the floorplan check in
       continuous integration
   * - 39
     - The partition's routing stage timed the layout after an extraction
       that reaches the timer only through a SPEF file, so its report read a
       hold slack of -14 ps where the sign-off read +5.9 ps.
     - minor
     - Both routing stages write their database before extraction, then
       write and read the SPEF, which the ECO stage also reads.
     - the ECO stage's report against the sign-off's slack (run record:
       closure pass)
   * - 40
     - The ECO stage's extraction differs from the sign-off's by up to
       4.3 ps of setup (optimistic, partition) and 4.7 ps of hold
       (optimistic, top), so a stage that aims at zero slack leaves misses
       that only the sign-off sees.
     - serious
     - The stage aims at 10 ps of setup and 5 ps of hold.
     - the sign-off of both levels after the stage (run record: closure
       pass)
   * - 41
     - With margins of 25 ps and 12 ps, the partition's repair added 1,364
       hold buffers, took utilization to 52.2%, and cut the worst setup
       slack from 11.0 to 3.5 ps on the at-speed scan inputs, where hold
       buffers cost setup.
     - minor
     - The margins of row 40. At those margins the stage repairs nothing on
       the present layouts of either level.
     - a run of the stage on a copy of the routed partition with the raised
       margins (run record: closure pass)
   * - 42
     - The hand-off's constraints named the port budgets' reference
       registers found at SS, while the sign-off's constraints pick others at
       FF, so the hand-off's worst setup slack at FF differed from the
       sign-off's by 1.9 ps.
     - serious
     - The hand-off writes each mode's constraints at each corner with that
       corner's registers.
     - the hand-off constraints check, which now agrees to 0.1 ps in every
       mode at SS, TT and FF
   * - 43
     - Mutant 100 of the cluster's draw (coefficient bit 4 of the target
       unit of layer 2 stuck at 0, partition 4) was listed as a change that
       no bench run reaches, and a directed case was planned for it.
     - minor
     - None. Layer 2 forms an imaginary target, to which a survivor adds
       nothing of its own level, so the coefficient is tied to 0 and the
       mutant is equivalent at the ports. No stimulus can catch it.
     - a monitor on every target unit over the ten bench runs (run record:
       mutation survivors)
   * - 44
     - The shift power analysis applies its activity without the mode's
       case analysis, so ``scan_en`` and ``test_mode`` toggle, and the clock
       gates' outputs take an activity from their enables instead of the
       running clock.
     - minor
     - None. A trial with both corrected changed the partition's Liberty
       shift power from 22.2 to 21.8 mW, and the shift drop is far below
       the functional one.
     - the project's drop check in shift, which prints the activity that it
       applies
   * - 45
     - The specification planned 24,000 cells a partition and 14,000 in the
       top, where the design at ``CANDIDATES`` = 2 synthesizes to about
       56,100 and 20,900 and places to about 71,000 and 28,800.
     - minor
     - The specification states the measured size as the planned one, with
       the estimate that it replaces. The pending rows keep the misses of
       the estimate with their figures.
     - the sign-off's size check and the pending list (run record: release
       1.0)
   * - 46
     - The outline was fixed at 52% utilization but held by no check of the
       sign-off, so a later change could grow a die unseen.
     - minor
     - The limits carry each level's die area as a goal.
     - the sign-off's goals check at both levels (run record: release 1.0)
   * - 47
     - The chip times the clusters in its own test modes, but the hand-off
       had a timing view of the functional mode alone.
     - serious
     - Views of func, shift and capture at SS, TT and FF, each written in a
       session of its own. bist and tap are written too and must equal
       func's, or the hand-off stops.
     - the hand-off timing check, each view against the routed netlist in
       every mode at every corner
   * - 48
     - Nothing held the hand-off's abstract to the routed layout, so a pin
       off its shape or metal outside the obstructions would reach the chip
       unseen.
     - serious
     - A check of the abstract against the routed DEF: size, every pin once
       inside its DEF shape, the supply pins and the cover of all metal.
     - the hand-off abstract check and its damaged copies
   * - 49
     - The chain table and the instruction description were written beside
       the simulations that prove the chains and the TAP, not read by them.
     - minor
     - The cluster's scan shift and TAP simulations take their chains, codes
       and lengths from those two files, and a BSDL fragment is written from
       the same source as the instruction description.
     - the scan shift and TAP simulations of the routed cluster and their
       damaged descriptions

Review of the area-recovery plan
--------------------------------

The plan of release 1.1 was reviewed against release 1.0's design and
sign-off before the derivative was built. Each case was worked through the
per-unit sizes of release 1.0 (run record: area of the partition at release
1.0) and the specification. Layout rows are covered by runs of release 1.1
that come with its floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 50
     - A store of W and priors per pair, in place of the copies that travel
       with each vector, would need 16 entries with 16:1 read muxes, about
       9,000 cells more than it removes.
     - serious
     - The lever is dropped. The W terms of the late layers come from a
       second read of the coefficient memory's row (specification, section
       Area recovery (release 1.1)). Each lever's saving is counted with the
       muxes and registers that it adds before it is built.
     - the table of each lever's counted and measured saving per unit (run
       records: release 1.1 partition units, sizes and tests, and release
       1.1 second W read)
   * - 51
     - Priors captured once per window would miss the late prior rows of the
       locked workload, and a ring write to a W row during traffic could
       reach a vector between its two reads.
     - serious
     - The priors keep release 1.0's path, read in T + 2 and carried. A ring
       write to a W row is held while a vector of that row is between its
       reads, so every vector gets release 1.0's LLRs.
     - bench runs ``workload`` and ``low_snr`` on the RTL of release 1.1,
       the directed runs ``w_row_write`` and ``w_row_sweep`` of the directed
       cluster testbench,
       and the release 1.1 sign-off run on the netlists
   * - 52
     - A smaller outline moves the partition's pins and the bump sites.
     - serious
     - Release 1.1 keeps function, ports and their order, budgets and
       latency. The hand-off gives pin positions and bump sites in tables
       of their own.
     - the hand-off abstract check and its pin and bump tables, in the
       release 1.1 sign-off run
   * - 53
     - Release 1.0's configurations had no variables, so a derivative would
       need copies of them.
     - serious
     - One edit of the configurations and make files, with defaults that
       reproduce release 1.0. The derivative is built under a name of its
       own with the same limits (``make RELEASE=1.1``).
     - a sign-off of release 1.0 after the edit with its rows of the
       sign-off record unchanged, and the release 1.1 sign-off run
   * - 54
     - The top's share of the static drop rises with power density on the
       unchanged bump grid.
     - serious (estimate)
     - A drop estimate on the grid of the new floorplan at the derivative's
       power, before the outline is fixed.
     - the drop estimate of release 1.1, then the sign-off's ir check at
       both levels and the project's drop check at 1.25 times functional
       and shift power in the release 1.1 sign-off run
   * - 55
     - The sizing table's 41,805 cells were the detector's alone, so the
       other units hold about 14,300 cells and the recovery cannot come
       from the search only.
     - minor
     - The levers are counted from the per-unit table of release 1.0.
     - the per-unit table of the derivative's first synthesis (run record:
       release 1.1 partition units, sizes and tests)
   * - 56
     - The unchanged top needs about 52 um of center region, not 30.
     - minor
     - The cluster floorplan of release 1.1 is planned with about 52 um of
       center region for the top.
     - the project's outline and channel checks in the release 1.1 sign-off
       run
   * - 57
     - The locked cluster testbench cannot gain a case, so a new survivor
       among the derivative's mutants has no bench run to answer it.
     - minor
     - A new survivor is answered by a directed case in a further testbench
       of the same top (``tb/demapper_cluster_directed_tb.sv``).
     - the mutants check of release 1.1 with the directed testbench, in the
       release 1.1 sign-off run

Review of the top's area-recovery plan
--------------------------------------

The plan of release 1.2 was reviewed against release 1.1's top and its
sign-off before the derivative was built, and the records of release 1.1
were read against their runs. Each case was worked through the per-unit
sizes of release 1.1's top (run record: top at release 1.1, per unit) and
the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - One root unit for all four pivots, at roots in cycles 2, 14, 26 and
       38 of a sum: P0 and P1 of one pair index arrive 31 cycles apart at
       full rate, and five invalid beats make it 36, so P1's pivot 0 would
       need the unit in P0's pivot 3 cycle. The full-rate enumeration never
       sees 36, and an overrun check at 31 would stay silent while both W
       are wrong.
     - serious
     - Every shared unit and register serves one sum within 31 consecutive
       cycles, so any spacing of 31 or more is accepted. The pivot's path
       costs 12 register stages a column, so one root unit cannot hold, and
       two stay (specification, section Matrix pipeline at 31 cycles).
     - the matrix pipeline's testbench sweeping every spacing from 31 to 59
       cycles against the model, and 30, where the overrun must fire
       (``unit-matrix-pipeline``, in continuous integration and ``make
       signoff``)
   * - 59
     - A 32-cycle interval behind a one-sum input register: P1's sum waits
       one cycle behind P0's, and P3's behind P2's, for 16 of the 64 sums of
       every frame. The requirements bound the matrix path without
       contention.
     - serious
     - The variant is dropped. Every sum is accepted in the cycle in which
       it arrives, and the latency stays at 47 cycles.
     - the same testbench at a spacing of exactly 31, the deadline's
       assertion and the schedule monitor in every run (run record: release
       1.2 schedule)
   * - 60
     - The cell target: the top must lose 6,882 of 20,882 cells. W's
       arithmetic needs 84 real 20 by 17 products a sum, which at one sum
       every 31 cycles keep at least three multipliers busy, and the spine
       head's 714 port registers, the TAP and the ring node have no rate to
       share.
     - serious (estimate)
     - The plan expects 16,000 to 17,500 cells, and the count before
       building set it. A miss of 14,000 stays in the pending list with the
       best figure and what limits it.
     - the per-unit table of the top before and after, with each lever's
       counted and measured saving (run record: release 1.2 first
       synthesis)
   * - 61
     - Narrowing the die by 15 um to 1,257.4 um (5.88:1): the edge-aligned
       bump grid's outermost pads would leave the die, the grid falls back
       to 100 pads, and scaling release 1.1's estimate gives about 2.2% in
       the top against its 2.0%.
     - serious (estimate)
     - The die stays at 1,266.0 um or wider unless a drop estimate of the
       narrower grid meets 2.0% first. It does not, and the center of 34.6
       um gives 1,267.11 um.
     - the drop estimate on the chosen and the narrower grids (run record:
       drop estimate of release 1.2 before its outline), then the
       sign-off's ir check and the drop at 1.25 times functional and shift
       power in the release 1.2 run
   * - 62
     - The cluster run ``reset_ring`` fails in the event simulator with one
       ``llr_valid`` missing at input beat 8595, on releases 1.0 and 1.1.
       The records gave the simulator as the cause, but no run showed it,
       and an unknown value from the ring's reset that a two-state
       simulator hides would be a design fault.
     - serious
     - The first diverging signal is the spine head's reset, at a reset
       that the testbench asserts on a ``clk`` edge in the time step in
       which its stream driver records that edge's beat. The event
       simulator runs the driver first, so the bench expects a beat that
       the spine drops. No unknown value takes part, and no RTL change is
       needed. The locked testbench keeps the race, and the run stays a
       listed miss in that simulator.
     - the race probe with the reset's own beat taken out, which passes in
       both simulators, and a small testbench of the race (run record:
       cluster run reset_ring in the event simulator)
   * - 63
     - Partition mutants 4 and 107 survive: a metric bit of the shared
       unit's survivor list, and the memory test's ``operation_write``
       taken as 1. The locked testbench has only fault-free macros and no
       extreme rows at the shared unit.
     - serious
     - Directed runs of the further testbench: ``bist_fault`` forces stuck
       cells in four macros during the march and wants exactly their fail
       flags, and ``corner_rows`` drives rows and samples at the corners of
       their formats. Mutant 4 turns out to be equivalent: both parents of
       the shared unit have one target, so the second parent's child never
       ranks first, which a proof shows.
     - the partition's mutants check of the release 1.2 sign-off, where
       ``bist_fault`` kills mutant 107, and the shared unit's order proof
       (``shared-order-proof``, a project check of ``make signoff``)
   * - 64
     - Release 1.0's cluster sign-off after the release variables was
       stopped after its mutants check, so its drop, power, DRC, levels,
       goals and record after the edit were never seen.
     - serious
     - Release 1.0 and release 1.1 were each signed off again from a clean
       checkout after release 1.2's one edit of a shared file (the release
       variable), and their figures compared with their release runs.
     - the runs of releases 1.0 and 1.1 after release 1.2's edit (run
       record: releases 1.0 and 1.1 after release 1.2's edit)
   * - 65
     - Continuous integration took 35 minutes on a loaded machine, mostly in
       the mutation check, and was never timed alone.
     - minor
     - At release 1.2 the list held its lock, design, bench, mutants,
       coverage, flow through placement and equivalence, and releases 1.0
       and 1.1's lock, design and bench, and it was timed alone.
     - the timed run of continuous integration alone, 17 minutes in five
       lanes (run record: release 1.2)

Review of the metal-revision plan
---------------------------------

The plan of release 1.3 was reviewed against release 1.2's flow, benches,
hand-off and sign-off before any netlist edit. Each case was worked through
the specification (section Metal revision (release 1.3)) and the files that
release 1.2's run builds.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 66
     - The revision ran on the routed database, ahead of the level's own
       ECO stage, so its start and the base layers that the frozen
       sign-off keeps would not be those of release 1.2's signed-off
       layout.
     - serious
     - The revision's input and the frozen start are release 1.2's final
       database of each level, and the stage stops unless its netlist and
       DEF match the hashes recorded from release 1.2's run.
     - the revision stage's start check, which a damaged start must stop
       (``make RELEASE=1.3 revision-start-fails``), and the sign-off's
       frozen check at both levels in the release run, both at release
       1.3's commit 283886d only
   * - 67
     - The benches hold the old values: the locked cluster testbench,
       release 1.2's directed testbench and the TAP's unit testbench expect
       IDCODE version 1 and STATUS [11:8] at 0, and the partition's bench
       reads unpatched copies of the top's modules. Release 1.2's check
       that the partition equals release 1.1's block fails as soon as the
       revision changes the partition.
     - serious
     - The patch in ``eco/`` covers every bench that holds the old values,
       and the partition's bench reads the patched copies. The identity
       check becomes a check that the revision's start equals release
       1.1's block.
     - the bench, gate-level and unit-bench checks of release 1.3, and the
       start identity check with its damaged copy (``start-identity``,
       ``start-identity-fails``) in the release run, at release 1.3's
       commit 283886d only
   * - 68
     - The hand-off's BSDL fragment and instruction description are
       written from release 1.0's TAP source, so they would give version
       0001 for a TAP that returns 0010.
     - serious
     - Both are written from the patched RTL, and the manifest names that
       source and the spare table.
     - the hand-off's BSDL check, the TAP simulation of the routed cluster
       (``bist-tap``) and the manifest of release 1.3, at its commit
       283886d only
   * - 69
     - Metal layers were frozen where the change need not touch them, but
       the router moves neighbouring wires and clock trunks while it routes
       the changed nets, so a correct revision would fail the frozen check.
     - serious
     - Layers are frozen only where no signal is routed: M8 and M9 in the
       top, which carry only its supply grid, and none in the partition.
     - the frozen check of each level in the release run, at release 1.3's
       commit 283886d only
   * - 70
     - The spares and their tie nets are dont_touch, so the first
       connection of the revision raises an error.
     - minor
     - The revision script clears dont_touch only on the spares and tie
       nets that it uses, and its log lists them.
     - the revision stage of the release run, at release 1.3's commit
       283886d only
   * - 71
     - The pin placer orders the bits of a bus within their region, so the
       bus order changed at every all-layer release.
     - minor
     - Release 1.3 keeps release 1.2's pins. The integration notes say that
       the order belongs to the release and is given by its pin table, and
       a fixed order stays open for the next all-layer release.
     - the frozen check's ``pins`` and ``pin_order`` items, at release
       1.3's commit 283886d only
   * - 72
     - The coverage exclusion of MATRIX_OVERRUN gives release 1.0's rate as
       its reason (sums 23 cycles apart, a pipeline that needs 16), which is
       not the argument for a pipeline that needs 31.
     - minor
     - Release 1.3's coverage configuration gives the reason at the proved
       spacing of 31 cycles. The older releases' configuration is left
       unedited.
     - the coverage check of release 1.3, at its commit 283886d, and
       release 1.4's, whose configuration gives the same reason, in
       continuous integration (``coverage-cluster``)
   * - 73
     - The shared pair's assertion ``pair_owned`` is not built into the
       sign-off's bench, which runs without assertions, so nothing shows
       that it can fire.
     - minor
     - Continuous integration runs the pipeline's unit testbench in the
       simulator, which evaluates the assertion, on release 1.2's pipeline
       and on a copy that breaks the pair's ownership, where it must fire
       (``pair-owned``, ``pair-owned-fails``).
     - continuous integration

Review of the control ring's resets
-----------------------------------

These cases were worked through the RTL of releases 1.0 to 1.3 against the
specification's sections Control ring and Partition node, and one more
through the mended RTL. Each fix is in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 74
     - Partition 0 is still in reset at the second ``ring_clk`` edge after
       ``ring_rst_n`` rises and drops a command word sampled there. Its
       data word, one edge later, is framed as a command, so a data word
       such as 0x0801 writes MEM_ROW of partition 0 with the next access's
       command word, and that access is lost.
     - serious
     - Every node keeps its word position through the ring reset and drops
       the data word of a command word that it dropped in reset, so the
       access is lost whole and every later one is performed.
     - directed run ``ring_reset_release`` (``ring-reset-bench``, and
       ``ring-reset-bench-fails`` on the RTL before the fix) in continuous
       integration and the release run
   * - 75
     - ``ring_rst_n`` while a MEM_CMD access waits for the memory clears
       the row, data and direction words at the reset's first ``ring_clk``
       edge, while the ``clk`` side requests for two more ``clk`` edges.
       The memory then writes zeros into W row 0, and the LLRs of pair 0
       are wrong until the row is next written.
     - serious
     - The words keep their values through the ring reset and take their
       defaults in the first ``ring_clk`` cycle after it, and ring writes
       are ignored in every cycle of the reset.
     - directed run ``ring_reset_memory``, with W row 0 and the accessed row
       read back after cuts in every ``clk`` cycle from 0 to 32, and the
       partition node's unit testbench (``unit-partition-registers`` and
       its ``-fails`` run)
   * - 76
     - With the words held, the ring reset still clears the request toggle
       at its first edge. That change and the reset cross to ``clk``
       through separate synchronizers, and if the toggle is seen first,
       the ``clk`` side repeats an access for a cycle from the words of the
       ring side, even with no access waiting.
     - serious
     - The toggle is cleared only from the reset's second ``ring_clk``
       cycle, when the ``clk`` side, which sees the reset within three
       ``clk`` cycles, already masks its request.
     - the argument in the specification, section Partition node, and the
       partition node's unit testbench, whose model of the ``clk`` side's
       reset synchronizer resolves a cycle late at 40 lead times of the
       reset ahead of a ``ring_clk`` edge (it fails 19 of them with the
       toggle cleared at the first edge)
   * - 77
     - MEM_RDATA reads 0 after every MEM_CMD write, refused or cut writes
       included, where the interface gives the word of the last read.
     - minor
     - The read's valid bit is cleared only by a read's start, an aborted
       read and the ring reset.
     - directed run ``mem_rdata_kept`` and the partition node's unit
       testbench, each also on the RTL before the fix
   * - 78
     - Continuous integration ran neither the partition's early sign-off
       nor the floorplan and scan check, so a turned memory, a pin on
       another edge, utilization over 52%, unbalanced chains or an
       unconstrained endpoint passed it.
     - serious
     - The partition's lane runs the early sign-off on the placed DEF and
       the floorplan and scan check, with its run on a damaged copy,
       after placement.
     - continuous integration (``partition-early``, ``partition-check``,
       ``partition-check-fails``)
