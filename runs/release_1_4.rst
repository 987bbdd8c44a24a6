Release 1.4
===========

Release 1.4 is release 1.2's design laid out anew at both levels, with the
control ring's reset behaviour mended in ``rtl/ring/ring_node.sv`` and
``rtl/ring/partition_registers.sv`` (specification, section Ring reset
(release 1.4)). One ``make signoff SIGNOFF_ARGS=--record`` ran from a clean
clone at 9d2ca22 with an empty build folder. Its two sign-off steps ran
from 12:30 to 16:47 UTC, with
every synthesis and layout step at four threads and the sign-off at eight.
A CI run from a clean clone and a test layout of the ECO stage's change
(below) shared the machine during parts of it::

    SIGNOFF PASS demapper_partition-1.4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_cluster-1.4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 50 project checks ran in the same clone from 15:28 to 15:52, as the
loop that ``make signoff`` runs over ``PROJECT_CHECKS``, beside the top's
sign-off (below). 49 passed, each damaged input seen to fail, and one
failed::

    FAIL layout-checks-partition
    1 failed

The lock check passed in the clone, which had the lock folder beside it.
The run repeated the layouts built earlier from the working tree with the
same RTL and scripts: the final DEF of each level and the partition's final
netlist have equal SHA-256 sums.

Causes and fixes
----------------

Three faults of the control ring were found by working accesses through
the RTL of releases 1.0 to 1.3, and a fourth in the first form of the fix:

- Partition 0 is still in reset at the second ``ring_clk`` edge after
  ``ring_rst_n`` rises. It dropped a command word sampled there and then
  framed the command's data word as a command of its own. The ring node now
  keeps its word position through the reset and drops the data word of a
  command word that it dropped in reset.
- The ring reset cleared MEM_ROW, MEM_WDATA and the access direction at its
  first edge while the ``clk`` side, two edges behind on its synchronizer,
  could still issue a waiting MEM_CMD access, which then wrote zeros into W
  row 0. The words now keep their values to the first ``ring_clk`` cycle
  after the reset, and ring writes are ignored in every cycle of it.
- MEM_RDATA was cleared by every accepted, refused or cut MEM_CMD write. Its
  valid bit is now cleared only by a read's start, an aborted read and the
  ring reset.
- With the words held, the reset still cleared the request toggle at its
  first edge. The toggle and the reset cross to ``clk`` through separate
  synchronizers, so a toggle seen first would repeat an access from the
  held words. The toggle is now cleared from the reset's second cycle,
  when the ``clk`` side already masks its request (dbed414). No simulation
  shows this race, and the argument is in the specification, section
  Partition node.

Each directed run fails on copies of the two files from before the fix and
passes on the RTL (``ring-reset-bench-fails``, ``ring-reset-bench``)::

    PASS ring-reset-bench +test=ring_reset_release in 5 s: ring_reset_release: 41 releases, 41 accesses lost whole in reset, 203 performed, 0 releases with wrong ring words, 0 registers wrong after them
    PASS ring-reset-bench +test=ring_reset_memory in 21 s: ring_reset_memory: 165 MEM_CMD accesses cut by ring_rst_n, ...
    PASS ring-reset-bench +test=mem_rdata_kept in 7 s: mem_rdata_kept: 4 partitions, 13 writes and 13 reads aborted by rst_n from their data word on, 0 MEM_RDATA reads wrong
    PASS ring-reset-bench-fails +test=ring_reset_release in 6 s: BENCH FAIL 105 errors in ring_reset_release, every one on its check
    PASS ring-reset-bench-fails +test=ring_reset_memory in 20 s: BENCH FAIL 4 errors in ring_reset_memory, every one on its check: ERROR 66048.8 ns: W row 0 of partition 0 reads 000000...
    PASS ring-reset-bench-fails +test=mem_rdata_kept in 7 s: BENCH FAIL 92 errors in mem_rdata_kept, every one on its check
    PASS unit-partition-registers-fails: 18746 passed, 34 failed, every one on the mended reset

Of 165 cuts of ``ring_reset_memory``, 4 hit the zero write on the RTL before
the fix, all in partition 0, and only the read-back of W row 0 sees them:
the LLR compare did not, because the next coefficient write of the row
repairs it first in this run. The run is narrow on that fault.

Release 1.4 against release 1.2
-------------------------------

Release 1.2's figures are those of its release run (run record: release
1.2).

=================================================  ======================  ======================
Figure                                             Release 1.2             Release 1.4
=================================================  ======================  ======================
partition cells, synthesis / placed                47,510 / 61,455         47,277 / 62,181
partition utilization (layout check)               51.3%                   52.1%
partition setup / hold (sign-off)                  +19.8 / +1.9 ps         +12.1 / +5.1 ps
partition power, workload                          85.75 mW                86.45 mW
partition drop, VDD / VSS                          0.27 / 0.29%            0.27 / 0.29%
partition chains                                   1,346 to 1,357          1,348 to 1,356
top cells, synthesis / placed                      16,205 / 23,002         16,186 / 21,656
top setup / hold (sign-off)                        +33.3 / +13.9 ps        +40.7 / +13.3 ps
flat timing, setup / hold / shift setup            +27.6 / +10.4 / +295.0  +30.9 / +11.5 / +229.6
cluster power, workload                            694.1 mW                699.3 mW
top drop, VDD / VSS                                1.75 / 1.70%            1.76 / 1.71%
drop at 1.25 x power, func VDD / VSS               1.38 / 1.25%            1.39 / 1.25%
drop at 1.25 x power, shift VDD / VSS              0.69 / 0.63%            0.69 / 0.67%
cluster chains                                     11,146 to 11,234        11,162 to 11,226
top clock-pin slew, TT / SS                        33.5 / 53.1 ps          39.4 / 53.7 ps
mutants caught, partition (all, control)           86.7%, 100%             86.7%, 100%
mutants caught, cluster (all, control)             90.0%, 95%              90.0%, 95%
coverage, lines and branches, both levels          100%, 100%              100%, 100%
=================================================  ======================  ======================

The partition's layout differs from release 1.1's block, which release 1.2
used, from placement on. Synthesis gives 233 cells fewer, while the clock
tree step inserts 4,860 hold buffers and the ECO stage 673 more, so the
routed partition holds 62,181 cells against 61,455.

Utilization of the partition
----------------------------

The project's layout check reads the routed partition at 52.1% against
the specification's 52%::

    partition utilization                    52.1%            at most 52.0%                      FAIL  (9658 um2 of cells, 131 um2 of taps and 5535 um2 of macros in a core of 147.150 x 199.800 um)

The ECO stage's setup repair was needed, because the worst setup end at the
slow corner read +6.1 ps on the routed wires against its margin of 10 ps.
The stage then ran the hold repair as well, although the worst hold end read
+10.2 ps against its margin of 5 ps, and the repair padded 673 endpoints
that met hold narrowly::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 895 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area ...
    [INFO RSZ-0032] Inserted 673 hold buffers.

The stage now runs the hold repair only when a scene misses its hold margin
after the setup repair (0dc3ed3), with a hold margin of 8 ps (04df824),
because the stage's extraction read the worst hold end 5.3 ps better than
the sign-off did (+10.2 against +4.9 ps). On a copy of this run's routed
partition the changed stage inserted no hold buffer, and the layout check
and the partition's whole sign-off, run in the working tree, gave::

    eco: worst hold 10.1948 ps after the setup repair meets the margin, so hold is not repaired
    partition utilization                    51.9%            at most 52.0%                      PASS  (9607 um2 of cells, 131 um2 of taps and 5535 um2 of macros in a core of 147.150 x 199.800 um)
    SIGNOFF FAIL demapper_partition-1.4 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for demapper_partition-1.4: run once with --record, and commit it

The record check failed only because that working tree held no recorded
figures of the name. That partition has 61,508 placed cells, setup +15.7
ps, hold +4.9 ps and 86.4 mW. The stage was run with the 5 ps margin, which
takes the same decision here.

That partition has not been through the whole sign-off, and the top has not
been laid out on it. The release run at the head is the next step, and
release 1.4 is not signed off until it passes.

What was not checked or stayed weak
-----------------------------------

- Release 1.4 is not signed off. The release run's partition misses the
  specification's utilization (52.1% against 52%). The ECO stage at the
  head meets it on the partition alone. The top has not been laid out on
  that partition, and no release run has been made at the head.
- The project checks of this run were started by hand in the release
  clone, as the same loop that ``make signoff`` runs over
  ``PROJECT_CHECKS``, beside the top's sign-off, from 15:28 to 15:52,
  because the whole sequence would not have ended within the session. The
  release run's own pass over them was stopped.
- CI took 22 minutes 33 seconds at 8d8b9b9 beside this run's sign-off, and
  21 minutes at 226b0d1 beside a layout run, against the aim of 20. No run
  was timed alone.
- By the locked testbench alone the cluster's draw catches 25 of 30
  mutants (83.3%), under the 85% that binds at ``signoff run --release``.
  The directed testbench brings it to 27 of 30 (90.0%). The survivors are
  a target unit's coefficient hold bit 15, a whitener product bit, and bit
  1 of the first stage of partition 3's clear synchronizer, with the
  frame schedule's ``watch_armed`` reset among the control mutants.
- ``ring_reset_memory`` catches the zero write of W row 0 in 4 of its 165
  cuts on the RTL before the fix, all in partition 0, and only by the read
  back of W row 0.
- The request toggle's race with the synchronized reset is covered by
  argument alone.
- ``ring_reset_release`` counts two reset edges, as the synchronizer gives
  with ``test_mode`` low, and is not valid with it high.
- The failing runs' checks read the printed ERROR lines, which the bench
  caps at 40 a run.
- Release 1.2's directed testbench has a run of its own, ``reset_ring``,
  that fails ("llr_valid 0, expected 1, beat 8595") on the RTL before and
  after the fix. It is in no sign-off list and was not investigated.
- No make target runs the unit testbenches of the TAP and of the top node.
  Run by hand on this RTL they pass 491 and 1,162 checks.
- IDCODE and STATUS read as in release 1.2.
- The pins were placed anew. The pin table's SHA-256 differs from release
  1.2's manifest, so the chip takes release 1.4's table.
- The DRC deck samples windows, and the memories have no layout.
