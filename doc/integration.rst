Integration notes
=================

``demapper_cluster`` is delivered as one hardened block for the DSP's
stripe, with the eight partitions and all 80 memories inside it. Its ports,
registers and their behaviour are in the interface document, and the
design's formats, schedules, budgets and floorplan in the specification.
These notes give what the chip needs to place, connect, time and test it.

Hand-off views
--------------

``make cluster-handoff`` writes the views from the routed top and the routed
partition into ``build/demapper_cluster/handoff``:

================================  ==============================================
File                              Content
================================  ==============================================
``demapper_cluster.gds``          layout of the top with the partition's layout
                                  merged in; the memories are abstract and have
                                  no layout, so their cells must be replaced by
                                  the real macros' layouts
``demapper_cluster.lef``          abstract: outline, signal pins, the VDD and
                                  VSS pins, obstructions on every layer
``demapper_cluster_MODE_SS.lib``  timing views of func, shift and capture at the
and ``_TT.lib``, ``_FF.lib``      slow, typical and fast corners (see below)
``demapper_cluster.v``            the top's routed netlist, which instantiates
                                  ``demapper_partition`` eight times
``demapper_partition.v``          the partition's routed netlist
``demapper_cluster.spef``         the top's extracted wires
``demapper_partition_SS.spef``,   the partition's extracted wires, written with
``_TT.spef``, ``_FF.spef``        each corner's view from one set of extraction
                                  rules
``demapper_cluster_MODE_SS.sdc``  constraints of each mode (func, shift,
and ``_TT.sdc``, ``_FF.sdc``      capture, bist, tap) at each corner
``scan_chains.tsv``               each chain's ports, length, lockup latches
                                  and segments in order
``tap_instructions.txt``          the TAP's instructions, codes and registers
``demapper_cluster.bsd``          the same instructions as a fragment of the
                                  chip's BSDL
================================  ==============================================

Release 1.1
-----------

Release 1.1 is a derivative with the same function, ports, port order along
each edge, clocks, modes, port budgets and latency, a smaller partition and
therefore a smaller outline. ``make RELEASE=1.1 cluster-handoff`` writes its
set into ``build/release_1_1/demapper_cluster/handoff``, with the files of
release 1.0's set and two tables for the stripe plan:

=====================  =========================================================
File                   Content
=====================  =========================================================
``pin_positions.tsv``  every signal pin of the abstract: name, direction, edge,
                       layer and the center of its shape in the cluster's
                       coordinates
``bump_sites.tsv``     every bump pad: rail, center and the feed points under it
=====================  =========================================================

The outline is 1,272.51 x 213.84 um (5.951:1), and a partition 149.31 x
201.96 um. Every pin keeps its edge and its region, at a new position
(section Pin order).
The bump grid keeps its 50 um pitch, 16 um pads and checkerboard, but its
columns stand midway around the die's center rather than on it: in the
cluster's coordinates the columns are at x = 11.255 + 50 i um (i = 0 to 25)
and the rows at y = 31.92 + 50 j um (j = 0 to 3), VDD where i + j is even.
The orientation rule of release 1.0 holds.

The static drop was signed off at 1.75% on VDD and 1.72% on VSS in the top
and 0.27% and 0.29% in a partition at the workload's power of 696 mW (run
record: release 1.1). The project's analysis at 1.25 times power, both
levels added, gives 1.39% and 1.24% at the workload's power and 0.69% and
0.63% in scan shift, against 3% per rail; the chip's budget for the package
and bumps is as for release 1.0.

A ring write of MEM_CMD to a W row can be held while a vector of that row is
between its two memory reads, so BUSY of such a write can last up to 15
``ring_clk`` cycles (interface document, section Release 1.1).

Release 1.2
-----------

Release 1.2 has release 1.1's function, ports, port order along each edge,
clocks, modes, port budgets and latency, and release 1.1's partition as a
hard block. Its top is smaller and its center region narrower, so the
outline is 1,267.11 x 213.84 um (5.926:1), 5.40 um narrower than release
1.1's. ``make RELEASE=1.2 cluster-handoff`` writes its set into
``build/release_1_2/demapper_cluster/handoff``, with the same files and
tables as release 1.1's. Every pin keeps its edge and its region (the
equalizer's bus on the north edge and the FEC's on the south edge over the
center gap, ring, TAP and scan on the west edge beside the north channel,
clock and reset at the middle of the north edge), at a new position
(section Pin order). The bump grid
keeps its pitch, pads, checkerboard and release 1.1's alignment: in the
cluster's coordinates the columns are at x = 8.555 + 50 i um (i = 0 to 25)
and the rows at y = 31.92 + 50 j um (j = 0 to 3), VDD where i + j is even.
The orientation rule of release 1.0 holds.

The static drop was signed off at 1.75% on VDD and 1.70% on VSS in the top
and 0.27% on VDD and 0.29% on VSS in a partition at the workload's power of
694 mW (run record: release 1.2). The project's analysis at 1.25 times
power, both levels added, gives 1.38% and 1.25% at the workload's power and
0.69% and 0.63% in scan shift, against 3% per rail.

The matrix pipeline accepts a window sum every 31 cycles. MATRIX_OVERRUN
stays clear in operation, as in release 1.1 (interface document, section
Release 1.2).

Release 1.3
-----------

Release 1.3 is release 1.2 revised by metal alone. At both levels every
instance keeps its master, place and orientation, the fill and filler cells
stay, and only metal and via shapes change, with spare cells taking the new
logic. The partition is one layout, so its revision is in all eight
instances, and its files are no longer those of release 1.1's block. The
function, ports, pins and their positions, clocks, modes, port budgets,
latency, scan chains, outline and bump grid are release 1.2's, and the chip
places, supplies and connects the cluster as it does release 1.2, with the
views of release 1.3's own set.

The chip sees one change, the layout's revision number R = 2 (interface
document, section Release 1.3). IDCODE returns version 0010 in bits 31 to
28, where releases 1.0 to 1.2 return 0001, and STATUS [11:8] of every
partition node and of the top node reads 2, where the older releases read
0. A test program that compares the whole IDCODE must expect the version of
the release that it tests.

``make RELEASE=1.3 cluster-handoff`` writes the set into
``build/release_1_3/demapper_cluster/handoff``. Every file of release 1.2's
set is written again from the revised layouts, because the GDS, netlists
and extractions change with the metal, and the timing views and
constraints are derived from them. The BSDL fragment and the instruction
description are written from the patched RTL, and the manifest names that
source. The pin table gives release 1.2's positions. Four tables are added:

========================================  =========================================
File                                      Content
========================================  =========================================
``spares_demapper_partition.tsv``         the partition's spare groups, each with
                                          its place, the cells that the revision
                                          uses and those left
``spares_demapper_cluster.tsv``           the same for the top
``connections_demapper_partition.tsv``    the partition's connections of the
                                          revision, with each one's spare cell
                                          and routed wire length
``connections_demapper_cluster.tsv``      the same for the top
========================================  =========================================

The revised layouts keep release 1.2's timing, drop and power: setup
+19.8 ps and hold +2.0 ps in the partition, setup +33.3 ps and hold +13.9 ps
in the top, 0.27% and 0.29% of drop in a partition and 1.75% and 1.70% in
the top at the workload's power of 694 mW (run record: release 1.3).

Making a metal revision
~~~~~~~~~~~~~~~~~~~~~~~

A later metal revision is made as release 1.3 was, from the final databases
that its base release signed off. Release 1.3's stage and checks run at its
commit 283886d. A revision of release 1.4 takes copies of them with release
1.4's final databases, and the hashes of its release run, as its start. Its change is written twice, as an RTL
change and as a list of connections, and the checks hold the two together.

The RTL change, with the change of every bench that holds an old value, is
a set of patches in ``eco/``. Make applies them to copies in the build
folder and fails if a patch does not apply cleanly. The release's design
descriptions list the copies, so the base release's own files stay
unedited and it still builds. The connection list is a file in ``eco/`` for
each level, with one line for each spare pin that the revision connects:

=========  ==========================================================
Field      Content
=========  ==========================================================
group      number of the spare group
instance   spare cell, for example ``spare_12_nand_0``
pin        pin of that cell
old net    the pin's net in the start, the tie net for an input
new net    net that the pin joins
=========  ==========================================================

Spares are taken from the groups nearest the changed logic. ``spares.tsv``
beside each level's database gives the groups' places, and the spare table
of a revision's hand-off set gives the cells already used. A constant 1 is
a spare inverter on a spare tie cell, and a buffer that timing needs is a
spare BUFx4.

The revision stage of each level runs after the level's own ECO stage, on
the base release's final database rebuilt from committed files:

1. It stops unless that database's netlist and DEF match the hashes
   recorded from the base release's run. A damaged start must stop it
   (``make RELEASE=1.3 revision-start-fails``). The database, netlist, DEF
   and extraction are kept as the revision's start.
2. It clears dont_touch on the spares and tie nets that the list uses and
   on nothing else, and its log lists them.
3. It disconnects each listed input from its tie net and connects every
   listed pin to its new net.
4. It routes the changed nets, and the tie nets that lost a pin,
   incrementally: their old wires are removed, global routing runs on them
   alone, and the detailed router routes them, moving neighbouring wires
   where it must. No placement step runs, so no instance moves and no
   filler cell is removed.
5. It writes the database, netlist, DEF and extraction, times every
   sign-off mode at the slow and the fast corner, and reports each
   connection with its group, cell and routed wire length.

The partition is revised first, and the top's revision reads the revised
partition's views. A project check then compares each level's revised
netlist with its start and fails unless they differ by the connection list
alone: no instance added, removed or changed in master, and no pin
connection changed but the listed ones. Release 1.3 also checks that the partition's start
equals release 1.1's block (``start-identity``, which must fail on a
damaged copy as ``start-identity-fails``).

Each level signs off under a name of its own with the locked limits, in a
frozen sign-off whose start is the revision's start. Its frozen table keeps
the base layers, the pins and their order, the outline, the ports and the
clock tree. Metal layers are frozen only where no signal is routed, because
the router moves neighbouring wires and clock trunks while it routes the
changed nets: M8 and M9 in the top, which carry only its supply grid, and
none in the partition. The goals allow no cell to be added, removed,
resized or moved (``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0), and ``nets_rerouted`` is recorded. The equivalence
checks take the patched RTL as the design and its synthesis as the
reference netlist. The patched benches run every check of the base
release, and a further directed bench tests the change itself.

The hand-off set is then rebuilt as above, with the BSDL fragment and the
instruction description from the patched RTL and the spare table of the
revision, and the manifest names both.

Release 1.4
-----------

Release 1.4 is release 1.2's design laid out anew at both levels, with the
ring reset behaviour of the specification's sections Control ring and
Partition node. The chip places, supplies and connects it as it does
release 1.2: the outline (1,267.11 x 213.84 um), the pin edges and regions,
the bump grid and its alignment, and the orientation rule are release
1.2's. The pins were placed anew, so their positions, and the bit order of
each bus within its region, are release 1.4's own and given by its pin
table (section Pin order). ``make cluster-handoff`` writes the set into
``build/release_1_4/demapper_cluster/handoff``, with the same files and
tables as release 1.2's.

IDCODE and STATUS read as in release 1.2 (version 1, STATUS [11:8] = 0),
so a test program cannot tell release 1.4 from releases 1.0 to 1.2 by
them. The ring differs from the older releases in three ways, and the
interface document (section Release 1.4) gives what software on those
releases must avoid.

The release run signed off the partition with setup +15.7 ps and hold
+4.9 ps, 86.4 mW at the workload and 0.27% and 0.29% of drop. The top
reads setup +41.1 ps and hold +12.5 ps, and 1.76% and 1.71% of drop in the
top at the workload's power. The project's analysis at 1.25 times power,
both levels added, gives 1.39% and 1.25% at the workload's power and 0.69%
and 0.67% in scan shift, against 3% per rail (run record: release 1.4,
second release run).

Timing views
------------

A timing view is written for each mode at each corner, every one in a
session of its own, from the routed top with its SPEF, the partition's view
of that corner and the mode's constraints without the ports' driving cell.
The library and the file have the same name. Three modes have views of
their own, and the other two share func's:

==========  ==================================  ================================
Mode        Views                               Note
==========  ==================================  ================================
func        ``demapper_cluster_func_SS.lib``,   also used for bist and tap
            ``_func_TT.lib``, ``_func_FF.lib``
shift       ``demapper_cluster_shift_*.lib``    10 ns clocks, scan enabled
capture     ``demapper_cluster_capture_*.lib``  functional clocks, test_mode high
bist        func's views
tap         func's views
==========  ==================================  ================================

The bist and tap views are written as well on every build and found equal
to func's at every corner apart from the library name, so they are not
handed off. The three modes differ only in the case analysis on the
partitions' ``bist_run`` pins, which changes no port arc. Capture and shift
hold ``test_mode`` high, which bypasses the reset synchronizers, so their
arcs from ``rst_n`` and ``ring_rst_n`` differ from func's. Shift also
differs from capture in the least period of ``clk``.

The clock trees start at the ports, and every arc counts from the clock pin
with the tree's insertion delay in it. The setup and hold values carry the
cluster's own 5% on-chip variation. The clock-to-output delays do not, so
the chip's derates must be applied to the cluster's instances as to any
cell. The resets, ``trst_n`` and the IDCODE straps have arcs like any other
input, although the cluster's own constraints bound them with the clock
latency left out. They are asynchronous or tied, as described below.

Every view is checked against the routed netlist in each mode that it
serves (``make handoff-timing``). The netlist is timed with its SPEF and
the partition's view, and a one-instance wrapper of the view is timed with
the same constraints. Port delays count from the clock's edge at the port
on both sides, and a bound that leaves the clock latency out gets it back
on the netlist's side. For every port and every clock edge that captures
an input or launches an output, the worst setup and hold slack of each
input and the latest and earliest arrival at each output must agree within
1% of the arc's value or 2 ps, whichever is larger. The view and the
netlist must also have the same ports, clocks and arcs. The clock pins'
pulse width, least period and insertion delay are not judged. Each mode
and corner gets a report in ``build/handoff_timing``.

``make signoff`` builds the views and holds two of them to the routed top.
The abstract check reads the abstract against the routed DEF, with the
kit's cell LEFs and the partition's abstract. The macro's size must equal
the die. Every port of the routed netlist must have exactly one pin, with
the netlist's direction and the DEF's use, whose shapes lie inside the DEF's
pin shape on the same layer. VDD and VSS must carry USE POWER and USE
GROUND, exactly the DEF pins' shapes on M1, M2, M6, M8 and M9, and an M9
strap under every bump feed point that the sign-off configuration lists for
the rail. On every routing layer of the kit (M1 to M9 and Pad) the
obstructions and pins together must cover all metal of the layout, the
cells' and the partitions' abstracts included. Cut and implant layers are
not compared, and the partitions are read from their abstracts, not from
their own layout.

The constraints check times each mode's hand-off constraints and the
sign-off's constraints of the same mode on the routed netlist and SPEF, with
the partition's Liberty, in one session for each file, mode and corner, at
SS, TT and FF. The worst setup and hold slack must agree within 0.1 ps, and
the constrained endpoints must be the same, each with its worst slack within
0.1 ps. The port budgets count from the register nearest the mean clock
arrival, and that register differs between corners (at FF by up to 13 ps of
budget on ``tdo``), so the hand-off writes each mode's constraints once for
each corner, with the registers found at that corner. The chip must time
each corner with that corner's constraints.

The chain table and the instruction description are what the netlist
simulations of the cluster read, so each release proves them on the routed
netlists that go with them (see Scan test and Memory test). ``make
cluster-manifest`` lists every file of the set with its size, SHA-256 and
the command that wrote it, and fails when a file is missing. ``make
signoff`` writes the set and its manifest before those simulations. The set
of release 1.0 and its manifest come from the run of that name, at commit
3280aaa.

Placement and supplies
----------------------

The outline is 1,348.11 x 223.56 um. The equalizer's bus and the core clock
enter on the north edge over the center, the LLRs leave on the south edge
under it, and the ring, TAP and scan ports are on the west edge.

The cluster takes VDD and VSS from the chip's bumps on the 50 um grid, with
16 um pads, through its M8 and M9 mesh. In the cluster's own coordinates the
bump columns are at x = 24.055 + 50 i um (i = 0 to 26) and the rows at
y = 36.78 + 50 j um (j = 0 to 3), VDD where i + j is even and VSS elsewhere.
The chip must place the cluster in orientation R0 or MY with these sites on
its own bump sites in x and y, so that every site meets the rail named here.
MX and R180 swap the rows, so every site would take the other rail. The
cluster uses M8 and M9 for the supplies alone. Signals enter and leave on M4
to M6. Every shape of the layout lies inside the outline, and the abstract's
obstructions cover the outline exactly.

The static drop was signed off with ideal supplies at the bumps: 1.74% on
VDD and 1.74% on VSS in the top and 0.27% and 0.29% in a partition at the
workload's power of 722 mW (run record: release 1.0). Both levels' figures
added and taken 1.25 times give 2.51% and 2.54% against the specification's
limit of 3% per rail. That limit covers the die alone, from ideal supplies
at the bump sites, so the package and the bumps need a budget of the chip's
own on top of it. Where the chip holds 3% for the whole path, the supply at
the cluster's bump sites must stay within 0.46% of nominal (3.2 mV at
0.7 V) at 1.25 times the cluster's power. The project's own analysis at
1.25 times power, with both levels added, gives 1.35% on VDD and 1.47% on
VSS at the workload's power, and 0.68% and 0.77% in scan shift at 10 ns.

Pin order
---------

The ports keep their edge, their region and their order along the edge in
every release. Within a region the pin placer sets each pin's position at
every all-layer release, so the bits of a bus need not stand in index
order or keep the order of the release before, and releases 1.0, 1.1 and
1.2 each have an order of their own. The order belongs to the release and
is given by its pin table in the hand-off set (``pin_positions.tsv``).
Release 1.0's set has no pin table, and its abstract gives the positions.
A metal revision keeps the pins of the layout that it was made from, so
release 1.3's pins are release 1.2's, position for position. The chip takes
the bus order from the pin table of the release that it integrates.

Clocks and resets
-----------------

==========  ==========  ==================================================
Clock       Period      Source
==========  ==========  ==================================================
clk         888.9 ps    the core clock, 10 ns while scan shifts
ring_clk    5 ns        the control ring's clock, 10 ns while scan shifts
tck         20 ns       the chip's test clock
==========  ==========  ==================================================

The three clocks are asynchronous to each other. In shift mode ``clk`` and
``ring_clk`` must come from one tester timing set, because the chains cross
between them with lockup latches only. In capture they are timed as
unrelated, so a capture cycle must pulse only one of them, or the patterns
must mask the flip-flops that take data from the other. The clock trees of
the cluster start at its ports, and the timing views carry their insertion
delay, so the chip balances only to the ports.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through the cluster's two-stage synchronizers, and ``trst_n`` resets the TAP
directly. The flip-flops behind the synchronizers reset synchronously, so
``clk`` and ``ring_clk`` must run at their functional periods while the
resets are asserted. Each reset has a minimum length:

==============  ==========  ==============================================
Reset           Minimum     Note
==============  ==========  ==============================================
``rst_n``       120 ns      core datapath, BIST engines, matrix pipeline
``ring_rst_n``  40 ns       ring nodes and configuration
``trst_n``      20 ns       TAP; TMS must be held high while it rises
==============  ==========  ==============================================

``test_mode`` may change only while ``rst_n`` and ``ring_rst_n`` are both
asserted, because it switches the reset synchronizers' bypass.

Bring-up
--------

After power-up all three resets are asserted together. ``ring_in_valid`` is
held low while ``ring_rst_n`` is asserted, because the ring nodes keep their
word position through the ring reset and, after power-up, take it from an
idle cycle.

Ring traffic may start as soon as ``ring_rst_n`` rises. The first access that
the cluster performs is one whose command word ``ring_in_*`` carries at the
third rising edge of ``ring_clk`` after the rise, or at the fourth when the
rise meets an edge, which then counts as the first. An access sent earlier is
lost whole and returns nothing (specification, section Control ring).

Once the resets end, the priors of every pair are written into each
partition's coefficient memory through the ring. Pair k's prior row is row
16 + k, written with MEM_ROW, the sixteen MEM_WDATA words and MEM_CMD = 1 at
the partition's node. The next row may follow once MEM_CMD reads BUSY and
ABORTED both 0. The diagonal loading (top node, LOADING) resets to 96. A new
value may be written at any time, and the matrix pipeline uses it within four
``clk`` cycles. The equalizer's stream may then start. The spine head
aligns on the first beat whose lane tags are {0,0} and {4,0}, which counts
as beat 0. ``llr_valid`` first rises 85 cycles after beat 7168, and from
then on follows ``eq_valid`` 85 cycles later.

Memory test
-----------

The TAP is one device of the chip's TDI-TDO chain with a 4-bit instruction
register. The chip ties ``idcode_manufacturer[10:0]`` to its JEDEC identity,
which IDCODE returns in bits 11 to 1. A memory test runs as follows:

1. Load BIST_CTRL (1000) and shift a 1 through it. ``bist_run`` reaches
   every partition on Update-DR.
2. Wait for one March C- run, 2,566 ``clk`` cycles (2.28 us at 1.125 GHz),
   or read BIST_STATUS until all eight done bits are 1.
3. Load BIST_STATUS (1001) and shift out its 88 bits, bit 0 first: done of
   partition p in bit p, and partition p's fail flag f in bit 8 + 10 p + f.
   The flags are valid only where done is 1.
4. Load BIST_CTRL and shift a 0 through it, then assert ``rst_n`` and
   reload the priors, because the test overwrites every memory.

Test-Logic-Reset, by ``trst_n`` or by five TCK edges with TMS high, clears
BIST_CTRL and stops a run, so the TAP must stay out of it from step 1 to
step 3. While ``bist_run`` is set the partitions take no vector but keep
counting beats, and ``llr_valid`` stays low.

The TAP simulation of the cluster's netlist takes the instruction length,
the capture value, every code and every register length from
``tap_instructions.txt``. It measures the length behind each listed code
and behind every other code, which must select BYPASS, by shifting a mark
through the register, and runs the memory test with the listed codes.

Boundary-scan description
-------------------------

``demapper_cluster.bsd`` is written with ``tap_instructions.txt`` by one
script from the RTL. It is a fragment, not a whole boundary-scan
description: it holds the IEEE 1149.1 attributes INSTRUCTION_LENGTH,
INSTRUCTION_OPCODE, INSTRUCTION_CAPTURE, IDCODE_REGISTER and
REGISTER_ACCESS for the chip's description to take. The entity, its ports,
the package and the boundary register belong to the chip, whose entity name
replaces ``demapper_cluster``. The cluster has no boundary register and no
EXTEST, SAMPLE or PRELOAD of its own.

============  ===============================  ======  ====================
Instruction   Opcodes                          Length  Register
============  ===============================  ======  ====================
IDCODE        0001                             32      DEVICE_ID
BIST_CTRL     1000                             1       BIST_CTRL
BIST_STATUS   1001                             88      BIST_STATUS
BYPASS        1111 and the twelve codes not    1       BYPASS
              listed above
============  ===============================  ======  ====================

INSTRUCTION_CAPTURE is 0101. In IDCODE_REGISTER the manufacturer field,
bits 11 to 1, is X, because the chip sets it through
``idcode_manufacturer``. The version and the part number (0x5D31) are
given. The version is 0001 in releases 1.0 to 1.2 and 0010 in release 1.3.

The hand-off step checks the fragment as far as a short check of its own
can: each of the five attributes stands once, every opcode has the
instruction length and selects one instruction, BYPASS holds all ones, the
capture value ends in 01, the IDCODE register has 32 bits and ends in 1,
every register in REGISTER_ACCESS has a length (DEVICE_ID and BYPASS by the
standard, the others by their own), and every instruction has an opcode
and a register. It also checks that the fragment gives the same codes,
lengths, capture value and identity fields as ``tap_instructions.txt``. The
full BSDL grammar is not parsed, and no BSDL tool has read the fragment.

Scan test
---------

The cluster has eight chains from ``scan_in[i]`` to ``scan_out[i]`` on the
west edge, each through chain i of P0 to P3, the top's own share, and P7
back to P4. ``scan_chains.tsv`` gives each chain's length, lockup latches
and segments. The lengths belong to the release's layout:

=======  ==========================================
Release  Flip-flops a chain
=======  ==========================================
1.4      11,162 to 11,226
1.3      11,146 to 11,234 (release 1.2's chains)
1.2      11,146 to 11,234
1.1      11,281 to 11,369
1.0      14,010 to 14,065
=======  ==========================================

The scan shift simulation of the cluster's netlist takes each chain's ports,
order and segment lengths from ``scan_chains.tsv`` and checks the depth and
inversion at every partition's chain end and at ``scan_out``. A lockup latch
adds no depth, so the latch counts are compared with the latches found on
each chain in the netlists instead.
Every stage feeds the next from an inverting output, so a chain of odd
length returns its data inverted. Shift runs with ``test_mode`` and
``scan_en`` high at 10 ns. Every chain ends on a lockup latch that opens at
the falling edge of ``clk``, so ``scan_out`` changes after each falling
edge and holds until the next one. The shift constraints have it stable 4
ns before the next rising edge of ``clk`` as it arrives at the cluster's
registers, about 0.75 ns after the port at the slow corner and 0.44 ns at
the fast one. Capture runs with ``test_mode`` high and ``scan_en`` low at
the functional periods.

The TAP's flip-flops, the top's two reset synchronizers and the first
stages of the other reset synchronizers are not on a chain.

Port budgets
------------

The chip's side of every port may take the delay below, counted from the
mean arrival of the port's clock at the cluster's registers. The minimum
delay outside is 0 on every port. The cluster's own side was signed off with
every input driven by a BUFx4_ASAP7_75t_R and every output loaded with
10 fF.

==================================  ==========  ==========  ===============
Ports                               Clock       Outside     In shift
==================================  ==========  ==========  ===============
``eq_valid``, ``eq_data``           clk         400 ps      4,000 ps
``llr_valid``, ``llr_data``,        clk         355 ps      4,000 ps
``llr_tag``
``ring_in_*``, ``ring_out_*``       ring_clk    2,000 ps    4,000 ps
``tms``, ``tdi``, ``tdo``,          tck         8,000 ps    8,000 ps
``tdo_en``
``scan_en``, ``scan_in``,           clk         356 ps      4,000 ps
``scan_out``
==================================  ==========  ==========  ===============

``tdo`` and ``tdo_en`` change after the falling edge of ``tck``, and their
budget counts back from the next rising edge. ``rst_n``, ``ring_rst_n`` and
``trst_n`` are asynchronous and have no hold check. ``rst_n`` and
``ring_rst_n`` reach their synchronizers, and through the test-mode bypass
the registers, within one period of ``clk`` and of ``ring_clk``, without
clock latency. ``trst_n`` reaches the TAP, and the strap
``idcode_manufacturer`` the IDCODE register, within 40% of the ``tck``
period. ``test_mode`` is held by each mode's case
analysis and must change only while ``rst_n`` and ``ring_rst_n`` are
asserted.

Spare cells
-----------

Both levels hold groups of spare cells, 1% of each level's placed logic
area at its all-layer release: the top's in its center region and the
partition's over the logic between the memory rows. A group is two
TIELOx1 cells and INVx2 (2), INVx4, NAND2x1 (2), NOR2x1 (2), AOI21x1,
OAI21x1, AOI22x1, OAI22x1, BUFx4 (2) and one SDFHx1, whose clock is on
``clk``. Every other input is tied low and every output is open. A change
after release can reconnect them by metal alone, and ``get_cells spare_*``
finds them in the top or in a partition. The spare flip-flops are on no
scan chain.

=======  ===================================  ===================================
Release  Partition, groups (cells)            Top, groups (cells)
=======  ===================================  ===================================
1.3      48 (768), of which 2 cells           16 (256), of which 6 cells
         are used by the revision             are used by the revision
1.2      48 (768), release 1.1's block        16 (256)
1.1      48 (768)                             21 (336)
1.0      58 (928)                             21 (336)
=======  ===================================  ===================================

Release 1.3 uses release 1.2's layouts, so its groups are release 1.2's, less
the spares that the revision connects. Its spare flip-flops stay unused, and
its hand-off set gives each group's used and remaining cells.

What was not checked
--------------------

The kit's DRC deck ran on a sample of windows chosen by the sign-off
command, not on the whole layout:

=======  ======================================  ======================================
Release  Partition, windows checked              Cluster, windows checked
=======  ======================================  ======================================
1.3      63 of 315                               559 of 2,794
1.2      not recorded (release 1.1's block)      559 of 2,794
1.1      63 of 315                               564 of 2,816
1.0      71 of 352                               621 of 3,105
=======  ======================================  ======================================

The other windows were not checked. Also not checked:

- The memories are abstracts without a layout, so the GDS holds empty
  cells for them and no DRC or LVS covered their inside. Their timing is a
  typical view only, which the sign-off applies at every corner with a 10%
  derate, so every path into or out of a memory is an estimate.
- The BSDL fragment was checked by the project's own short check, not by a
  BSDL tool, and no chip description has read it.
- The timing views carry no pulse width, least period or insertion delay
  that the view check compares, and no bound that leaves the clock latency
  out.
- From release 1.1 on, the bound of 15 ``ring_clk`` cycles on BUSY of a
  held W-row write is derived, not measured.

Known misses
------------

The design is larger than the specification's first estimate of 24,000
cells a partition and 14,000 in the top. The cells of each release, as the
sign-off counts them:

=======  ==========  ==========  ==========  ==========
Release  Partition,  Partition,  Top,        Top,
         synthesis   placed      synthesis   placed
=======  ==========  ==========  ==========  ==========
1.4      47,277      61,508      16,186      22,210
1.3      47,864      61,455      16,300      23,002
1.2      47,510      61,455      16,205      23,002
1.1      47,510      61,455      20,882      29,755
1.0      56,116      71,975      20,882      28,179
=======  ==========  ==========  ==========  ==========

Release 1.3 is not synthesized for layout. Its placed cells are release
1.2's, because the revision adds, removes and resizes none, and the
synthesis of its patched RTL serves only as the reference of the
equivalence checks. The placed counts include the spares. These stay
listed as open misses of the estimate, with their figures. Releases 1.0,
1.1 and 1.2 met every sign-off limit and passed every project check.
Release 1.3 passed the sign-off at both levels, but no single run passed
every project check (run record: release 1.3). Release 1.4's second release run passed the
sign-off at both levels and every project check (run records: release 1.4,
release 1.4, second release run).

Open: release 1.4 was laid out with the pin placer's bus order again. A
fixed bit order of every bus within its pin region, set by the flow rather
than by the pin placer, so that the chip's routing to the cluster can stay
from one release to the next, is still to be made.
