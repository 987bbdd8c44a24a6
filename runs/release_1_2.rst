Release 1.2
===========

Release 1.2 is commit ecccbff. One ``make RELEASE=1.2 signoff
SIGNOFF_ARGS=--record`` ran from a clean clone at that commit with an empty
build folder, from 17:44 to 20:16 UTC, with every synthesis and layout step
at four threads. It rebuilt release 1.1's partition and release 1.2's top to
GDS with their spare cells and ECO stages, ran the sign-off command on each
level under the names ``demapper_partition-1.2`` and
``demapper_cluster-1.2`` with the locked limits, and then every project
check::

    SIGNOFF PASS demapper_partition-1.2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_cluster-1.2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    0 failed
    exit 0

The only uncommitted change in the clone when the hand-off manifest was
written was ``runs/signoff.csv``, which ``--record`` fills. A first run from
a clean clone at c77b3a0, begun at 17:32, ended with its partition ECO
stage killed by the machine's memory limit (23 GB at its peak, while two
other releases' sign-off runs shared the machine), so that every later
step failed. The run above started anew in a fresh clone.

The 45 project checks all passed, each damaged input seen to fail: the ECO
report's untimed scene, the unit testbenches of release 1.1's units and of
the matrix pipeline (``unit-matrix-pipeline-fails`` fails on release 1.0's
pipeline at the spacing of 30 only), the spacing of sums and the deadline
margin with their damaged inputs, the nine schedule runs, the shared
unit's order proof with its false claim, the partition's identity with
release 1.1's block (13 of 13 files) and its changed view, the top's
clock-pin slew, the hand-off set and manifest, scan shift, BIST from the
TAP and the four-state reset checks of both levels with their damaged
netlists, the layout checks, flat timing, the drop at 1.25 times power and
the hand-off views, abstract and constraints.

The partition
-------------

The partition is release 1.1's block. ``partition-identity`` found every
file that the top reads equal to release 1.1's signed-off block::

    PASS final.v d97affbe7f6ed7c0
    PASS final.gds 39da8f6d810732e0
    PASS demapper_partition.lef 32e792cc1f7a0334
    PASS demapper_partition_SS.lib e4994f8fab6b2215
    PASS demapper_partition_FF.lib ddcb507667e35baf
    PASS partition-identity

The hand-off manifest gives the partition's netlist and three extractions
with the SHA-256 sums of release 1.1's manifest (run record: release 1.2
manifest). Its sign-off figures equal release 1.1's (setup +19.8 ps, hold
+1.9 ps, 85.75 mW, 0.27% and 0.29% of drop), and the further testbench's
new runs raise its coverage to 934 of 934 lines and 395 of 395 branches and
its control mutants to 20 of 20::

    107,control,caught,demapper_cluster_directed_tb.test=bist_fault,"rtl/release_1_1/bist_engine.sv:73: u_bist.second stuck at 1 in 'element == 3'd0 || second', in the logic of u_bist.operation_write"

Mutant 4 survives and is equivalent (``make RELEASE=1.2
shared-order-proof``). The sign-off notes that a further bench does not
count at a release: by the locked testbench alone the control mutants stay
at 95.0%.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of its release run (run record: release
1.1).

========================================  ======================  ======================
Figure                                    Release 1.1             Release 1.2
========================================  ======================  ======================
top cells, synthesis                      20,882                  16,205
top registers, synthesis                  4,264                   3,178
top cells, placed (spares included)       29,755 (336 spares)     23,002 (256 spares)
top cell area                             4,297 um2               3,268 um2
hold buffers in the top                   3,829                   2,409
matrix pipeline latency                   47 cycles               47 cycles
least spacing accepted                    16 cycles               31 cycles
coefficient margin, hops 1 to 4           32, 29, 26, 23 cycles   32, 29, 26, 23 cycles
center region                             40.0 um                 34.6 um
die                                       1,272.51 x 213.84 um    1,267.11 x 213.84 um
die area                                  272,114 um2             270,959 um2
outline ratio                             5.951:1                 5.926:1
power, workload                           695.8 mW                694.1 mW
top setup at SS, func/capture/bist/tap    +35.2 ps                +33.3 ps
top setup at SS, shift                    +275.0 ps               +353.0 ps
top hold at FF, every mode                +14.0 ps                +13.9 ps
flat setup at SS (shift)                  +27.6 ps (+205.7 ps)    +27.6 ps (+295.0 ps)
flat hold at FF                           +10.4 ps                +10.4 ps
top drop at workload, VDD and VSS         1.75%, 1.72%            1.75%, 1.70%
both levels at 1.25 x func, VDD and VSS   1.39%, 1.24%            1.38%, 1.25%
both levels at 1.25 x shift, VDD and VSS  0.69%, 0.63%            0.69%, 0.63%
cluster chains                            11,281 to 11,369        11,146 to 11,234
top flip-flops in the chains              4,107                   3,021
cluster lines, branches covered           99.8%, 99.6%            100%, 100%
cluster mutants, all and control          86.7%, 95%              90.0%, 95%
========================================  ======================  ======================

The per-unit table of the top before and after is in the run record
release 1.2 first synthesis. The top's own power falls from about 9.8 to
8.1 mW, while the partitions' 686 mW dominate. The hold buffers fall most
in front of the matrix pipeline's scan inputs (388, from 1,554), because
the pipeline has a third fewer flip-flops. The top's share of each chain
holds 377 or 378 flip-flops.

Placed timing at SS, with scan flip-flops, clock gates, OCV and
uncertainty, was +17.9 ps at the flow's placement
(``u_matrix.u_column0.u_multiplier0.sum_row[12]``), within the 5% of the
period that the placement must reach.

Worst paths
-----------

Setup in func at SS ends at the coefficient packet's register, after the
rounding and saturation of W_21 into its 16-bit coefficient::

    Startpoint: u_matrix.u_column2.inverse21[24]$_DFFE_PP_
    Endpoint: u_matrix.out_data[14]$_DFFE_PP_
      0.6970 ^ u_matrix.u_column2.inverse21[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.8210 v u_matrix.u_column2.inverse21[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      ... eleven OR gates of the rounding and saturation logic, then the saturation select
                                        0.0333   slack (MET)

The next are inside the shared pair's multiplier (+38.8 ps) and on its
operands (+41.5 ps). Hold at FF ends inside the second root unit
(``u_root_second.root[7]`` to ``offset[0]``, +13.9 ps). Flat timing binds
inside the partition, as in release 1.1.

Floorplan, grid and drop
------------------------

The center region is 34.6 um wide (specification, section Floorplan
(release 1.2)). The layout check reads::

    cluster center region P3-P4              38.56 um         not a channel, not judged
    cluster north channel                    9.77 um          0 to 10.0 um                       PASS  (widest above P0, narrowest 9.77 um)
    cluster outline ratio                    5.926:1          6:1 within 2% (5.88 to 6.12)       PASS  (die 1267.110 x 213.840 um)

The bump grid has 26 columns at x = 8.555 + 50 i um and 4 rows, 104 pads,
with 208 feed points a rail. The sign-off's ir check reads::

    drop/VDD 1.7494 % (at most 2), 12.2 mV at gen_partition[2].u_partition (386.319, 102.936)
    drop/VSS 1.6994 % (at most 2), 11.9 mV at gen_partition[5].u_partition (880.809, 103.632)
    PASS func VDD: 1.379 % against 3.00 % (partition 0.314 % + cluster at its pins 1.065 %; cluster worst 1.065 %)
    PASS shift VDD: 0.686 % against 3.00 % (partition 0.223 % + cluster at its pins 0.463 %; cluster worst 0.463 %)

Mutants of the cluster
----------------------

The cluster's draw caught 27 of 30 (bar 26) and 19 of 20 control mutants.
Its survivors are the same mutations as release 1.1's cluster survivors 4,
27, 32 and 108, whose record reasons each (run record: release 1.1
mutants): the coefficient hold's bit 15 of a target unit, the whitener's
``z_imag`` bit 3 of sample 2, bit 1 of the status clear synchronizer and
the reset value of the coefficient watch's ``watch_armed``. Release 1.1's
survivor 12, in the old matrix pipeline, has no counterpart, and no
mutant of release 1.2's pipeline survived.

Pictures
--------

.. image:: pictures/release_1_2_route.png

.. image:: pictures/release_1_2_place.png

The routed cluster and the placed cluster: the top's cells fill the 34.6 um
center region at about 40%.

Checked after the release commit
--------------------------------

The top's equivalence targets were written after ecccbff (run record:
release 1.2 top equivalence) and were then run on this release's layout:
the routed top's netlist against release 1.2's RTL, with the
partitions described by their slow view (``make RELEASE=1.2 cluster-equiv
CLUSTER_EQUIV_NETLIST=... CLUSTER_VIEWS=...`` on the release build), and the
synthesized top with the partitions described from their RTL header
(``cluster-equiv-synthesis``), each with its damaged netlist::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
    PASS cluster-equiv-fails: equivalence: not equivalent, exit 1, the stages of synthesis did not serve, first difference at gen_partition[3].u_partition.coef_in_data[63]
    PASS cluster-equiv-synthesis-fails: equivalence: not equivalent, exit 1, the stages of synthesis did not serve, first difference at gen_partition[3].u_partition.coef_in_data[36]

The proof holds only the scan enable at 0 and leaves P7's ``scan_in`` open,
where the top's share of the chains joins it through a lockup latch. It
compares outputs from power-up with the registers free, not paired one to
one. The sign-off's own equivalence check of the release run passed on
both levels.

Continuous integration
----------------------

``.ci/run`` ran alone on the machine from a clean clone, first with its
checks one after another (commit 0c8b900): 16 passed, 0 failed, in 1,704
s, of which the cluster's mutation check took 991 s. The checks were then
put into five lanes that run side by side (commit 7c2182c,
``flow/ci_runs.mk``), the entries that share a build or sign-off folder in
one lane, and the same clean run took 1,027 s (17.1 minutes)::

    checks of the lanes: 16 passed, 0 failed
    PASS ci-lanes
    1 passed, 0 failed
    seconds 1027

Every lane but the mutation check's was done after five minutes.

Not checked, or weak
--------------------

- The specification's first estimate of 14,000 top cells is missed with
  16,205; the figure stays in the pending list with what limits it.
- DRC ran on the windows that the deck samples (559 of the cluster's 2,794),
  and the memories have no layout.
- The pin placer sets each pin within its edge's region (the equalizer and
  FEC buses over the center gap, ring, TAP and scan on the west edge), as
  in releases 1.0 and 1.1, so the bits of a bus do not keep release 1.1's
  order within the region. The pin table of the hand-off gives every
  position.
- The coverage exclusion of MATRIX_OVERRUN in the shared configuration
  still gives release 1.0's rate in its reason (sums 23 cycles apart, a
  pipeline that needs 16). For release 1.2 the argument holds with the
  proved spacing of 31 and a pipeline that needs 31; the reason text was
  not changed, because the file is release 1.0's and 1.1's too.
- The cluster run ``reset_ring`` still fails in the event simulator
  through the locked testbench's race (run record: cluster run reset_ring
  in the event simulator); the sign-off's bench check passes it in
  Verilator.
- The partition's hold margin stays +1.9 ps, release 1.1's.
- The longer BUSY of a held ring write stays derived, not measured.
