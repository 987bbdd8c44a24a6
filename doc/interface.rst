Interface
=========

This is what is seen at the ports and registers of ``demapper_cluster`` and
of its partition ``demapper_partition``. Formats, the rotation, the window
schedule and the arithmetic are in the specification.

Cluster ports
-------------

====================== ===== ===== ========== =====================================
Port                   Dir   Width Clock      Meaning
====================== ===== ===== ========== =====================================
clk                    in    1                core clock, north edge, center
rst_n                  in    1     async      core reset, active low
eq_valid               in    1     clk        beat valid
eq_data                in    140   clk        lane 0 [69:0], lane 1 [139:70],
                                              each {tag[5:0], vector[63:0]}
llr_valid              out   1     clk        an LLR beat on either lane
llr_data               out   240   clk        lane 0 [119:0], lane 1 [239:120]
llr_tag                out   12    clk        lane 0 [5:0], lane 1 [11:6]
ring_clk               in    1                control ring clock, west edge
ring_rst_n             in    1     async      ring reset, active low
ring_in_valid          in    1     ring_clk
ring_in_data           in    16    ring_clk
ring_out_valid         out   1     ring_clk
ring_out_data          out   16    ring_clk
tck                    in    1                test clock, west edge
tms                    in    1     tck
tdi                    in    1     tck
tdo                    out   1     tck (fall)
tdo_en                 out   1     tck (fall) high in Shift-IR and Shift-DR
trst_n                 in    1     async      TAP reset, active low
idcode_manufacturer    in    11    static     strap, tied by the chip
test_mode              in    1     static     scan test mode
scan_en                in    1     clk        scan shift enable
scan_in                in    8     clk        scan chain inputs
scan_out               out   8     clk        scan chain outputs
====================== ===== ===== ========== =====================================

Partition ports
---------------

Inner means toward the spine head and outer toward the stripe's end.

====================== ===== ===== ======== ======================================
Port                   Dir   Width Edge     Meaning
====================== ===== ===== ======== ======================================
lane_in_valid          in    1     inner    input lane
lane_in_start          in    1     inner    beat 0 marker
lane_in_data           in    70    inner    {tag, vector}
lane_out_valid         out   1     outer
lane_out_start         out   1     outer
lane_out_data          out   70    outer
reset_in_n             in    1     inner    core reset, synchronous to clk
reset_out_n            out   1     outer
llr_in_valid           in    1     outer    LLR bus
llr_in_tag             in    6     outer
llr_in_data            in    120   outer
llr_out_valid          out   1     inner
llr_out_tag            out   6     inner
llr_out_data           out   120   inner
sum_in_valid           in    1     outer    sum bus
sum_in_tag             in    7     outer
sum_in_data            in    80    outer
sum_out_valid          out   1     inner
sum_out_tag            out   7     inner
sum_out_data           out   80    inner
coef_in_valid          in    1     inner    coefficient bus
coef_in_tag            in    7     inner
coef_in_data           in    64    inner
coef_out_valid         out   1     outer
coef_out_tag           out   7     outer
coef_out_data          out   64    outer
clk                    in    1     north
ring_clk               in    1     north
ring_reset_n           in    1     north    ring reset, synchronous to ring_clk
ring_in_valid          in    1     north
ring_in_data           in    16    north
ring_out_valid         out   1     north
ring_out_data          out   16    north
test_mode              in    1     north
scan_en                in    1     north
scan_in                in    8     north
scan_out               out   8     north
bist_run               in    1     north    from BIST_CTRL, tck domain
bist_done              out   1     north    clk domain
bist_fail              out   10    north    clk domain, qualified by done
partition_id           in    3     north    strap
====================== ===== ===== ======== ======================================

Ring registers
--------------

Addresses are word addresses within a node. Writes to read-only bits are
ignored, and bits that a map does not list read 0. Reads of unlisted
addresses return 0 and writes to them change nothing, and both are
acknowledged.

Partition node (node number = partition)

========  ============  =====  ====================================================
Address   Name          Type   Content
========  ============  =====  ====================================================
0x000     STATUS        R/W1C  [0] TAG_ERROR, [1] LATE_COEFFICIENT (both sticky,
                               write 1 to clear), [6:4] partition number (read
                               only)
0x001     MEM_ROW       R/W    [5:0] coefficient memory row, reset 0
0x002     MEM_CMD       R/W    write 1: write MEM_WDATA to the row; write 2: read
                               the row into MEM_RDATA; other values are ignored.
                               Read: [0] BUSY, [1] ABORTED, reset 0
0x010+i   MEM_WDATA     R/W    bits [16 i + 15 : 16 i] of the word to write,
                               i = 0..15, reset 0
0x020+i   MEM_RDATA     R      bits [16 i + 15 : 16 i] of the last word read,
                               i = 0..15
========  ============  =====  ====================================================

TAG_ERROR is set when a vector's tag differs from its slot. LATE_COEFFICIENT
is set when a window's coefficients are written into the coefficient memory
more than 96 cycles after the window's last vector. Both are cleared by
``rst_n`` and by ``ring_rst_n``. An event up to three ``ring_clk`` and three
``clk`` cycles after ``ring_rst_n`` rises may be lost, because the ``clk``
side holds the bits clear until it sees the ring reset end.

Writes to MEM_ROW, MEM_WDATA and MEM_CMD are ignored while BUSY is set. A
MEM_CMD write while the partition's ``clk`` domain is in reset is refused and
sets ABORTED. ABORTED is also set when such a reset ends a busy access, and is
cleared by the next accepted command. An aborted write may or may not have
reached the memory.

MEM_RDATA holds the word of the last read. It reads 0 from the start of a
read until BUSY clears, and from an aborted read or ``ring_rst_n`` until the
next read completes. A read is aborted when it is refused or cut short by the
``clk`` domain's reset. Writes, refused writes and cut writes leave MEM_RDATA.

``ring_rst_n`` clears BUSY and ABORTED. MEM_ROW, MEM_WDATA and the direction
of the last MEM_CMD keep their values through the reset, because the ``clk``
side may still issue an access from them until it sees the reset (within three
``clk`` cycles). They take their defaults in the first ``ring_clk`` cycle
after the reset ends, so MEM_ROW and MEM_WDATA read their defaults once the
reset is over. A MEM_CMD access cut by ``ring_rst_n`` leaves the accessed row
with its old or its new word, and no other row changes.

The memory port serves, in this order of priority: the datapath's reads, a
coefficient write from the coefficient bus, and a MEM_CMD access. A
coefficient write and a MEM_CMD write to one row are performed in the order
in which they become ready, the coefficient write first when both wait. A
datapath read returns the old word of a row whose write still waits for the
port.

In release 1.1 the datapath's reads include a second read of each W row
(section Release 1.1 below).

Top node (node 8)

========  ============  =====  =====================================================
Address   Name          Type   Content
========  ============  =====  =====================================================
0x000     ID            R      0x0D31
0x001     LOADING       R/W    diagonal loading added to each diagonal term of a
                               window sum, reset 96. The matrix pipeline uses a
                               written value at most four clk cycles after the
                               ring_clk edge at which the top node takes the
                               data word.
0x002     STATUS        R/W1C  [0] ALIGNED (read only), the spine head's
                               alignment, seen within three ring_clk cycles.
                               [1] MATRIX_OVERRUN (sticky, write 1 to clear), set
                               at most four ring_clk cycles after an overrun of the
                               matrix pipeline. An overrun that reaches the ring
                               side in the cycle of a clear leaves the bit set.
========  ============  =====  =====================================================

Release 1.1
-----------

Release 1.1 keeps every port and register of both levels. Its detector
reads a vector's W row twice, in the cycle before the detector starts and
24 to 26 cycles after the start (specification, section Area recovery
(release 1.1)). The coefficient memory's port then serves, in this order of
priority: the first reads, the second read, a coefficient write and a
MEM_CMD access.

A MEM_CMD write to a W row (MEM_ROW 0 to 15) is held while a vector of that
row is between its two reads. MEM_CMD reads and writes to rows 16 to 63 are
never held. A held write is performed after the second read of the vector
that holds it and before the first read of the next vector of that row, so
every vector reads the same word twice and its LLRs follow the word of its
first read. The write thus has the effect of the same write sent a few
cycles later. Coefficient writes from the coefficient bus are never held,
and the order of a coefficient write and a MEM_CMD write to one row is that
of release 1.0.

The ``clk`` side of a held write waits at most 38 ``clk`` cycles (33.8 ns)
for the port. BUSY of a held write therefore lasts at most 15 ``ring_clk``
cycles while BIST is idle, and every other access keeps the bound of
eight. Software that waits for BUSY and ABORTED to read 0 before the next
access needs no change.

Release 1.2
-----------

Release 1.2 keeps every port, pin and register of both levels, and its
partition is release 1.1's. Its matrix pipeline accepts a window sum every
31 cycles where release 1.1's accepts one every 16 (specification, section
Area recovery of the top (release 1.2)). Sums reach the pipeline at least
31 cycles apart under any stream (section Spacing at the matrix pipeline of
the specification), so MATRIX_OVERRUN stays clear in operation, as before.
It is set by an overrun of the pipeline, which release 1.2 detects at a
spacing of 30 cycles or less. The coefficients of both sums are then
undefined. The pipeline's latency and the coefficient deadline's margin are
those of release 1.1.

Release 1.3
-----------

Release 1.3 is a revision of release 1.2 by metal alone (specification,
section Metal revision (release 1.3)). Its ports, pins and their order,
clocks, modes, timing and function are release 1.2's, with one addition: the
layout's revision number R = 2 is readable.

- IDCODE reads version 2 in [31:28], so the whole code reads 0x25D3 in
  [31:16]. Releases 1.0 to 1.2 read version 1.
- STATUS [11:8] of every partition node and of the top node reads R, read
  only; a write leaves it. Releases 1.0 to 1.2 read 0 there.

Partition node, release 1.3

========  ============  =====  ====================================================
Address   Name          Type   Content
========  ============  =====  ====================================================
0x000     STATUS        R/W1C  [0] TAG_ERROR, [1] LATE_COEFFICIENT (both sticky,
                               write 1 to clear), [6:4] partition number (read
                               only), [11:8] revision R = 2 (read only)
========  ============  =====  ====================================================

Top node, release 1.3

========  ============  =====  =====================================================
Address   Name          Type   Content
========  ============  =====  =====================================================
0x002     STATUS        R/W1C  [0] ALIGNED (read only), [1] MATRIX_OVERRUN (sticky,
                               write 1 to clear), [11:8] revision R = 2 (read only)
========  ============  =====  =====================================================

Every other register and bit is release 1.2's. Software that must run on
every release reads STATUS [11:8]: 0 is a layout of releases 1.0 to 1.2, and
2 is release 1.3.

Release 1.4
-----------

Release 1.4 is release 1.2's design laid out anew at both levels. Its ports,
registers, clocks, modes and function are release 1.2's, and its IDCODE and
STATUS read as release 1.2's (version 1 in IDCODE [31:28], 0 in STATUS
[11:8]), so these registers do not tell it from releases 1.0 to 1.2. Its
ring and partition nodes take the ring reset as sections Ring registers and
Partition node of this document and section Control ring of the
specification describe.

Releases 1.0 to 1.3 differ in three ways, and software that runs on them
avoids each as listed:

==========================================  ==========================================
Releases 1.0 to 1.3                         Software on those releases
==========================================  ==========================================
A node keeps no word position through the   sends its first word at the fourth
ring reset, so the data word of a command   ``ring_clk`` edge after ``ring_rst_n``
dropped in reset is taken as a command      rises or later
word once the reset ends
``ring_rst_n`` during a MEM_CMD access can  asserts ``ring_rst_n`` only while BUSY
write zeros into W row 0 of the partition,  reads 0 and after an even number of
and so can a race of the reset with the     accepted MEM_CMD writes since the last
synchronizer after an odd number of         reset of either domain
accesses
MEM_RDATA reads 0 after any MEM_CMD write   reads MEM_RDATA before the next MEM_CMD
                                            write
==========================================  ==========================================
