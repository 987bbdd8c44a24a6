Release 1.1 second W read
=========================

The detector of release 1.1 takes the W terms of samples 2 and 3 from a
second read of the W row in phase 24 to 26 instead of carrying them through
hops 0 to 5 of its delay lines (specification, section Area recovery
(release 1.1), Second read of the W row). The RTL
is in its own folder for release 1.1, beside release 1.0's, which is
unchanged. The run measured the partition with the flow's synthesis and
with the per-unit synthesis script, with and without its hierarchy, and ran
the unit testbenches, the cluster testbench and a directed cluster
testbench on it.

Cells
-----

The count came from release 1.0's table of cells per module. The moved
hops hold 1,152 register bits (6 hops of the sample 3 row, 96 bits, of the
sample 2 row, 64 bits, and of W_22 and W_33, 16 bits each), which with
their share of clock gates and inverters come to 1,616 cells. The fetch
adds 18 registers and about 60 gates, the memory about 20 gates, and with
the modules kept apart hop 6 takes 192 inverters at its boundary, since
the library's flip-flops have an inverted output only. That gives about
1,320 cells with the modules kept apart and 1,510 flat.

================================  ===========  ===========  ========
Unit (modules kept apart)         Release 1.0  Release 1.1  Change
================================  ===========  ===========  ========
search's W lines                  4,533        3,112        -1,421
coefficient_fetch                 299          405          +106
coefficient_memory                1,649        1,671        +22
demapper_partition                27           31           +4
tag line                          138          141          +3
modules whose RTL is unchanged    53,074       52,408       -666
partition                         59,720       57,768       -1,952
registers                         13,530       12,396       -1,134
================================  ===========  ===========  ========

The search's W lines are the lines of the sample 2 and 3 rows and of W_22,
``u_carrier_b`` and the search's own cells, where hop 6 now stands. The
changes in modules whose RTL is unchanged (the whitener -210, the layers
and targets between -93 and +35) come from synthesis itself.

The flow's synthesis of the partition (flat, with its register names) and
the per-unit script without its hierarchy give:

===============================  ===========  ===========  ========
Partition, flat                  Release 1.0  Release 1.1  Change
===============================  ===========  ===========  ========
cells, flow's synthesis          56,126       55,307       -819
cells, per-unit script           55,429       54,077       -1,352
registers                        13,530       12,396       -1,134
clock gates                      1,480        1,288        -192
area (um2), flow's synthesis     14,155.7     13,803.7     -352.0
clock missed, flow's estimate    21 ps        15 ps
===============================  ===========  ===========  ========

In the flow's synthesis the registers and clock gates go as counted, while
the other cells grow by about 500 (AO +271, inverters +113, NAND +99), of
which the fetch's muxes and flags take about 80. The rest moves from run to
run of synthesis, as the modules kept apart show, so the register, clock
gate and area figures are the ones to compare. Both estimates of the clock
name the same worst path, from the spine's reset register to
``reset_out_n``.

Testbenches
-----------

============================================  ===============================================
Run                                           Result
============================================  ===============================================
detector unit, CANDIDATES 2 to 6              PASS, 3,986 vectors and 14 dropped by a reset
                                              each, second reads after 0, 1 and 2 cycles of
                                              wait 2,955, 501 and 540
coefficient memory unit, with the fetch       PASS, 410,975 checks, 13,558 vectors whose two
                                              reads match, 675 ring writes held (longest
                                              wait 32 cycles), coefficient writes at most 4
                                              cycles after the last beat
cluster, ten runs, Verilator                  PASS in all ten
cluster, ten runs, event simulator            PASS in nine, reset_ring FAIL (see below)
directed cluster run ``w_row_write``          PASS at seeds 1 to 4, 11 to 15 of 16 ring writes
                                              held (longest hold 21 to 25 cycles), about 1,290
                                              LLR lanes from the written row
enumeration of start patterns                 PASS, 59,641,995 patterns
============================================  ===============================================

The directed run writes, for 16 pairs of all eight partitions, the
alternate loading's W row of the window in force into the row that the
pair's outgoing vectors read, and checks every lane against the model for
the row that the vector's first read saw. With the hold taken out of the
memory the same run fails on nine lanes whose reads straddled a write, and
the assertion ``busy_row_ring_write`` fails ten times.

In the event simulator, ``reset_ring`` fails on release 1.0 and on
release 1.1 alike: ``llr_valid 0, expected 1 (input beat 8595, latency
85)``, one beat fewer checked than under Verilator, which passes the run on
both releases. The miss is in the event simulator's handling of that run
and stays listed here.

Not checked
-----------

The release was not taken through layout or sign-off. The timing of the
memory's read data into hop 6 was seen only in the synthesis estimate.
The coefficient deadline's margin was not derived again, and the one
cycle more that a coefficient write may wait was checked only by the
deadline's assertion in the runs above. The longer BUSY of a held ring
write was derived, not seen: the testbenches read BUSY only after it
cleared.
