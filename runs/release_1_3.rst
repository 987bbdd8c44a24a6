Release 1.3
===========

Release 1.3 was run at commit f71b02e. One ``make RELEASE=1.3 signoff
SIGNOFF_ARGS=--record`` ran from a clean clone at that commit with an empty
build folder, alone on the machine, from 23:13 to 02:10 UTC, with every
synthesis and layout step at four threads. It rebuilt release 1.2's final
databases of both levels with release 1.2's settings, held them to release
1.2's recorded hashes, ran the revision stage of each level on them, streamed
both levels to GDS and ran the sign-off command on each under the names
``demapper_partition-1.3`` and ``demapper_cluster-1.3`` with the locked
limits, then every project check::

    start of partition: final.v equals release 1.2's (d97affbe7f6ed7c0)
    start of partition: final.def equals release 1.2's (45ba3afa1b2a3bb6)
    start of cluster: final.v equals release 1.2's (824ef89f905b4aab)
    start of cluster: final.def equals release 1.2's (695f2ee4231b98a4)
    SIGNOFF PASS demapper_partition-1.3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_cluster-1.3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    3 failed
    exit 2

Both levels passed in all five modes, with the frozen check judged and
passing. Of the 57 project checks, 54 passed and 3 failed, so this run does
not yet sign release 1.3 off: one whole run in which every check passes is
still to be made. The three failures were faults of the checks' own make
rules and scripts, not of the design:

- ``cluster-equiv`` and ``cluster-equiv-fails`` stopped before they started
  (``No rule to make target 'build/release_1_2/demapper_cluster/synth/netlist.v'``).
  Release 1.2's targets fix their prerequisite's folder when release 1.2's
  settings are read, before release 1.3 sets its own. The working tree's
  build held that file from an earlier build, so the first revision's runs
  did not show it. Release 1.3 now proves the revised routed top under
  targets of its own, ``revision-equiv`` and ``revision-equiv-fails``
  (commit cf52cc3).
- ``revision-drc-windows`` could not place one of the top's clips in its
  window. The sign-off records no window's place, and its clips hold whole
  rails, wires and blocks that run past the window. The script now takes
  each clip's window from its vias within a margin of 2.5 um, one window a
  clip, and all 559 clips of the top and 63 of the partition map to
  distinct windows (commit cf52cc3).

The three checks were then run at cf52cc3 in the release clone on the
release run's layouts, and passed::

    equivalence: equivalent, exit 0, the stages of synthesis served
    PASS revision-equiv-fails: equivalence: not equivalent, exit 1, the stages of synthesis did not serve, first difference at gen_partition[3].u_partition.coef_in_data[63]
    drc windows: 63 of 315 windows checked (15 x 21 of 9.954 x 9.617 um); the changed nets touch 5, of which 3 were checked
    drc windows: 559 of 2794 windows checked (127 x 22 of 9.977 x 9.720 um); the changed nets touch 7, of which 4 were checked

At 04a0b5e the whole list of release 1.3's 57 project checks then ran once
more in one pass, in the release clone on the release run's layouts and
databases, from 02:35 to 02:47 UTC, and every one passed (57 of 57), the
three fixed checks among them. The sign-off steps were not run again.

The clone had no lock folder beside it, so the sign-off's lock check found
nothing to compare and printed N/A at both levels. The same check passed on
the working tree (``PASS lock 2 of 2 items``), where the locked files are.
The only uncommitted change in the clone when the hand-off manifest was
written was ``runs/signoff.csv``, which ``--record`` fills.

The revision
------------

The partition's revision is in all eight instances, since they are one
layout. Each connection, with its spare group, cell and routed wire length
from the stage's report::

    group  instance                                    pin  old net          new net            cell        wire (um)
    partition
    43     spare_43_aoi21_0                            A1   spare_43_low_0   _042838_           AOI21x1     37.82
    43     spare_43_aoi21_0                            A2   spare_43_low_0   _042798_           AOI21x1     32.91
    43     spare_43_aoi21_0                            B    spare_43_low_0   _043062_           AOI21x1      9.64
    43     spare_43_aoi21_0                            Y    -                eco_status_read_n  AOI21x1      2.07
    43     spare_43_inv_0                              A    spare_43_low_0   eco_status_read_n  INVx2        2.07
    43     spare_43_inv_0                              Y    -                eco_out_data_9     INVx2        6.70
    -      u_registers.u_node.out_data[9]$_SDFF_PP0_   D    _043062_         eco_out_data_9     SDFHx1       6.70
    top
    14     spare_14_aoi21_0                            A1   spare_14_low_0   _07027_            AOI21x1     15.71
    14     spare_14_aoi21_0                            A2   spare_14_low_0   _07031_            AOI21x1     15.77
    14     spare_14_aoi21_0                            B    spare_14_low_0   _07055_            AOI21x1     16.92
    14     spare_14_aoi21_0                            Y    -                eco_status_read_n  AOI21x1      2.02
    14     spare_14_inv_0                              A    spare_14_low_0   eco_status_read_n  INVx2        2.02
    14     spare_14_inv_0                              Y    -                eco_out_data_9     INVx2       39.99
    -      u_registers.u_node.out_data[9]$_DFF_P_      D    _07055_          eco_out_data_9     SDFHx1      39.99
    12     spare_12_nand_0                             A    spare_12_low_0   _19864_            NAND2x1      3.42
    12     spare_12_nand_0                             B    spare_12_low_0   _19823_            NAND2x1     10.13
    12     spare_12_nand_0                             Y    -                eco_idcode_28_n    NAND2x1      1.06
    12     spare_12_inv_0                              A    spare_12_low_0   eco_idcode_28_n    INVx2        1.06
    12     spare_12_inv_0                              Y    -                eco_idcode_28      INVx2        4.14
    -      u_tap.u_idcode.shift_value[28]$_DFFE_PP_    D    _19864_          eco_idcode_28      DFFHQNx1     4.14
    12     spare_12_nor_0                              A    spare_12_low_0   _19865_            NOR2x1       1.48
    12     spare_12_nor_0                              B    spare_12_low_0   _19822_            NOR2x1      18.75
    12     spare_12_nor_0                              Y    -                eco_idcode_29_n    NOR2x1       1.75
    12     spare_12_inv_1                              A    spare_12_low_0   eco_idcode_29_n    INVx2        1.75
    12     spare_12_inv_1                              Y    -                eco_idcode_29      INVx2        3.11
    -      u_tap.u_idcode.shift_value[29]$_DFFE_PP_    D    _19865_          eco_idcode_29      DFFHQNx1     3.11

The wire length is that of the whole new net, so a net's pins share it. The
stage cleared dont_touch on exactly the eight spare cells and the three tie
nets of the list (``revision: dont_touch cleared on spare_14_aoi21_0``,
``revision: dont_touch cleared on net spare_14_low_0``). ``connection-list``
found each revised netlist equal to its start but for the list::

    PASS connection list: 7 connections, 2 spare cells in 1 groups, 1 pins of other cells
    PASS connection list: 19 connections, 6 spare cells in 2 groups, 3 pins of other cells

The frozen check passed 6 of 6 items in the partition and 9 of 9 in the
top, where M8, V8 and M9 are frozen too. No cell was added, removed, resized
or moved. The router rerouted 8 nets in the partition (the 6 of the list and
2 neighbours) and 15 in the top (those of the list). The start's identity
with release 1.1's block held for all 12 files that it compares::

    12 of 12 files equal release 1.1's
    PASS start-identity

Release 1.3 against release 1.2
-------------------------------

Release 1.2's figures are those of its release run (run record: release
1.2). The changed paths were timed into each flip-flop pin that the
revision moves, on the start and on the revision, with the same extraction
as the stage (``make RELEASE=1.3 revision-paths``, run after the release
run on its databases).

=================================================  ======================  ======================
Figure                                             Release 1.2             Release 1.3
=================================================  ======================  ======================
partition setup / hold (sign-off)                  +19.8 / +1.9 ps         +19.8 / +2.0 ps
top setup / hold (sign-off)                        +33.3 / +13.9 ps        +33.3 / +13.9 ps
flat timing, setup / hold / shift setup            +27.6 / +10.4 / +295.0  +27.6 / +10.4 / +295.0
partition node bit 9, setup SS / hold FF           +225.2 / +76.4 ps       +148.6 / +100.8 ps
top node bit 9, setup SS / hold FF                 +4,338.4 / +52.0 ps     +4,289.8 / +69.6 ps
IDCODE bit 28, setup SS / hold FF                  +9,538.0 / +21.6 ps     +9,484.6 / +37.7 ps
IDCODE bit 29, setup SS / hold FF                  +9,620.3 / +23.2 ps     +9,573.9 / +37.4 ps
power, partition / cluster                         85.75 / 694.1 mW        85.75 / 694.1 mW
drop, partition VDD / VSS                          0.27 / 0.29%            0.27 / 0.29%
drop, top VDD / VSS                                1.75 / 1.70%            1.75 / 1.70%
drop at 1.25 x power, func VDD / VSS               1.38 / 1.25%            1.38 / 1.25%
drop at 1.25 x power, shift VDD / VSS              0.69 / 0.63%            0.69 / 0.63%
nets rerouted, partition / top                     none                    8 / 15
spares used / left, partition (48 groups)          0 / 672                 2 / 670
spares used / left, top (16 groups)                0 / 224                 6 / 218
cells placed, partition / top                      61,455 / 23,002         61,455 / 23,002
cells of the reference synthesis, partition / top  47,510 / 16,205         47,864 / 16,300
mutants caught, partition (all, control)           86.7%, 100%             86.7%, 100%
mutants caught, cluster (all, control)             90.0%, 95%              90.0%, 95%
coverage, lines and branches                       100%, 100%              100%, 100%
=================================================  ======================  ======================

Spares are counted without the groups' tie cells. The reference synthesis
of release 1.3 is that of its patched RTL, which the equivalence checks read
and the layouts do not, so its count differs from release 1.2's by the
synthesis of the changed read words. Every figure of the table that the
revision leaves alone is equal to release 1.2's.

Pictures of the changed regions, with the revision's nets drawn bright:

- ``runs/pictures/release_1_3_partition_ring_node.png``: the partition's
  ring node, group 43 and the node's output flip-flop, 92 to 108 um by 144
  to 160 um
- ``runs/pictures/release_1_3_top_ring_node.png``: the top node, group 14
  and the output flip-flop at 646 um, 614 to 650 um by 184 to 214 um
- ``runs/pictures/release_1_3_top_tap.png``: the TAP's IDCODE bits and
  group 12 at the west edge, 0 to 6 um by 160 to 175 um

DRC windows of the changed nets
-------------------------------

The sign-off's deck ran on 63 of the partition's 315 windows and 559 of the
top's 2,794, and left no marker outside the stock rules. These windows hold
a shape of a changed net (``make RELEASE=1.3 revision-drc-windows``)::

    level      window (column, row)  lower left (um)    checked  nets
    partition  8, 15                 79.63, 144.26      no       _042838_
    partition  9, 15                 89.59, 144.26      yes      _042798_ _042838_ eco_out_data_9
    partition  10, 15                99.54, 144.26      no       _042838_ _043062_
    partition  9, 16                 89.59, 153.87      yes      _042798_ eco_out_data_9
    partition  10, 16                99.54, 153.87      yes      _042798_ _042838_ _043062_ eco_out_data_9 eco_status_read_n
    top        0, 16                 0.00, 155.52       no       _19822_ _19823_ _19864_ _19865_ eco_idcode_28 eco_idcode_29
    top        0, 17                 0.00, 165.24       yes      _19822_ _19823_ _19864_ _19865_ eco_idcode_28(_n) eco_idcode_29(_n)
    top        62, 19                618.59, 184.68     yes      _07027_ _07031_ _07055_ eco_out_data_9 eco_status_read_n
    top        63, 19                628.57, 184.68     no       eco_out_data_9
    top        64, 19                638.54, 184.68     yes      eco_out_data_9
    top        62, 20                618.59, 194.40     yes      _07027_ _07031_ _07055_
    top        64, 20                638.54, 194.40     no       eco_out_data_9

Every window that holds a spare cell of the revision was checked. The
windows marked no were not, and the router's own check of the changed nets
(no marker after the detailed route) is all that covers them.

Benches
-------

Release 1.3's benches are patched copies of release 1.2's, whose only
changes are the revision's values. The locked cluster testbench's patch::

    --- a/tb/demapper_cluster_tb.sv
    +++ b/tb/demapper_cluster_tb.sv
    @@ -49,8 +49,10 @@
       localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
       localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
       localparam logic [3:0] IR_UNLISTED = 4'b0110;
    -  localparam logic [3:0] IDCODE_VERSION = 4'h1;
    +  localparam logic [3:0] IDCODE_VERSION = 4'h2;
       localparam logic [15:0] IDCODE_PART = 16'h5D31;
    +  // the layout's revision number in STATUS [11:8] of every node (release 1.3)
    +  localparam logic [3:0] STATUS_REVISION = 4'h2;
       localparam int BIST_STATUS_BITS = 88;
       localparam int BIST_CYCLES = 2566;
    @@ -704,8 +706,8 @@
       // status registers
       task automatic check_status(input logic [7:0] tag_errors, input bit aligned);
         for (int partition = 0; partition < PARTITIONS; partition++)
    -      ring_check(partition, STATUS, {9'b0, 3'(partition), 3'b000, tag_errors[partition]});
    -    ring_check(TOP_NODE, TOP_STATUS, {14'b0, 1'b0, aligned});
    +      ring_check(partition, STATUS, {4'b0, STATUS_REVISION, 1'b0, 3'(partition), 3'b000, tag_errors[partition]});
    +    ring_check(TOP_NODE, TOP_STATUS, {4'b0, STATUS_REVISION, 6'b0, 1'b0, aligned});
         ring_check(TOP_NODE, TOP_ID, TOP_ID_VALUE);
         ring_check(TOP_NODE, TOP_LOADING, 16'(ring_loading));
         ring_wait();

Release 1.2's directed testbench takes the same change in the same two
places (``eco/directed_bench.patch``), and the unit testbenches of the TAP,
both register nodes and the matrix pipeline take their expected IDCODE and
STATUS words (``eco/tap_unit_bench.patch``, ``eco/top_registers_unit_bench.patch``,
``eco/partition_registers_unit_bench.patch``,
``eco/matrix_pipeline_unit_bench.patch``). Every patch applied with no fuzz
or offset, and ``eco-sources-fails`` saw the RTL patch refused on three
damaged copies.

The revision testbench's six runs passed on the patched RTL and each failed
on release 1.2's RTL on the revision's values alone::

    PASS revision-bench +test=status_write_ones: status_write_ones: 36 reads checked, 0 errors, 3819 cycles
    PASS revision-bench +test=idcode_paused_shift: idcode_paused_shift: 4 reads checked, 0 errors, 4182 cycles
    PASS revision-bench-fails +test=idcode_after_trst: BENCH FAIL 3 errors in idcode_after_trst, every one on the revision: ERROR 893.7 ns: after the first trst_n: IDCODE version [31:28] reads 1, expected 2

BIST from the TAP on the routed cluster read the new code from the netlist,
with the instruction description written from the patched RTL::

    PASS bist-tap: IDCODE 0x25d31b47 and 0x25d3159d, lengths IDCODE 32, BIST_CTRL 1, BIST_STATUS 88, BYPASS 1 measured against the description

Hand-off
--------

The hand-off set was written from the revised layouts, with the BSDL
fragment (version ``"0010"``) and the instruction description from the
patched RTL and the spare and connection tables of both levels (run record:
release 1.3 manifest). The timing views agreed with the routed netlist
within 2.2 ps (``ring_out_valid``), the constraints within 0.000 ps in all 45
figures, and the abstract covered every pin and all metal, as in release 1.2.

Continuous integration
----------------------

``.ci/run`` from a clean clone at accd423, with an empty build folder and
alone on the machine, ran release 1.3's patches first and then the five
lanes, in 18 min 20 s::

    checks of the lanes: 26 passed, 0 failed
    2 passed, 0 failed

The lanes held the lock (``PASS lock 2 of 2 items``), release 1.3's design
and bench at both levels, its mutation check and coverage on the patched
RTL, the patched benches and revision testbench with their failing
counterparts, the refused patches, the TAP's descriptions from the patched
RTL, the shared pair's assertion with its broken copy, and release 1.2's
matrix pipeline, spacing, placement and top synthesis checks.

Releases 1.0 to 1.2
-------------------

Release 1.3 edited no file that releases 1.0 to 1.2 read, apart from the
Makefile's release list and the list of continuous integration. ``make
-p`` of each older release at ebb0123 and at accd423 differs in
``RELEASES`` and the lists ``CI_RUNS`` and ``CI_LANE_*`` alone. Release
1.2's final databases were rebuilt in the release run as the revision's
start, and their netlists and DEFs equal release 1.2's. Releases 1.0 to 1.2
were not signed off again.

Not checked or weak
-------------------

- The run's three failed checks were rerun alone after their fix, not in a
  whole run.
- The sign-off's lock check was N/A in the release clone.
- DRC covers the sampled windows only, and five windows of the changed
  nets were not in the sample. The windows' places are inferred from the
  clips' vias, since the sign-off does not record them.
- Release 1.2's schedule runs and shared-order proof write their work
  folders under ``build/release_1_2`` in a release 1.3 build, because their
  folder names are fixed when release 1.2's settings are read. They passed.
- The partition's hold margin is +2.0 ps. The memories have no layout, and
  the held W-row write's BUSY bound is derived, not measured.
