Joint soft demapper cluster
===========================

The cluster is the soft demapper of one stripe of a superchannel coherent
receiver. It sits between the MIMO equalizer and the FEC decoder, takes a
140-bit stream of joint vectors, estimates the residual noise covariance of
each carrier pair over windows of 96 vectors, whitens every vector with the
inverse Cholesky factor of its own window's covariance, runs a K-best search
over shaped 64-QAM with per-carrier log priors, and sends max-log LLRs to the
FEC at two vectors per cycle.

The cluster (``demapper_cluster``) holds eight copies of one hardened
partition (``demapper_partition``) and a shared top. Each partition owns 8 of
the 64 carrier pairs and 10 of the 80 SRAM macros. The top holds the spine
head, the matrix pipeline (Cholesky and triangular inverse for all 64 pairs),
the TAP, the top node of the control ring and the clock and reset roots. It
is built in ASAP7 at 1.125 GHz (888.9 ps).

Data formats
------------

Joint vector
~~~~~~~~~~~~

A joint vector holds two adjacent subcarriers (a, b) by two polarizations
(x, y): four complex samples of 8-bit I and 8-bit Q in two's complement.

========  ==========  =========  =========
Sample    Carrier     Bits       Layout
========  ==========  =========  =========
0         a, x        [15:0]     I [7:0], Q [15:8]
1         a, y        [31:16]    I [23:16], Q [31:24]
2         b, x        [47:32]    I [39:32], Q [47:40]
3         b, y        [63:48]    I [55:48], Q [63:56]
========  ==========  =========  =========

Each lane of the input bus is ``{tag[5:0], vector[63:0]}``. The tag is
``{partition[2:0], pair[2:0]}``.

The 64-QAM grid is the product of two 8-PAM grids with levels
``16 * a`` for ``a`` in {-7, -5, -3, -1, 1, 3, 5, 7}. The level index is
``n = (a + 7) / 2`` (0 to 7) and its three bits are the Gray code
``g = n ^ (n >> 1)``, so -7 maps to 000 and 7 to 100.

LLR word
~~~~~~~~

Each vector gives 24 LLRs of 5 bits, 120 bits a lane. The bits of sample s
are ``b5 b4 b3`` (Gray code of the I level, b5 first) and ``b2 b1 b0`` (Q).
The LLR of bit ``b_m`` of sample ``s`` is at ``[5 * (6 * s + m) + 4 : 5 * (6 * s + m)]``.
An LLR is a two's complement number in units of 0.5 nat, saturated to
-15..15, and is positive when the bit is more likely 0.

Stream, rotation and alignment
------------------------------

The equalizer sends two vectors per valid beat (``eq_valid`` high). Lane 0
(``eq_data[69:0]``) serves partitions 0 to 3 and lane 1
(``eq_data[139:70]``) partitions 4 to 7. Beats are counted only when
``eq_valid`` is high. In beat ``32m + 4k + c``, lane L carries pair k of
partition ``4L + c``, so a partition takes one vector every four beats and
visits its eight pairs in turn. The vector index of a pair is ``m``, the
number of complete 32-beat rotations before its beat.

After ``rst_n`` is released the spine head drops beats until one arrives with
the lane 0 tag {0,0} and the lane 1 tag {4,0}. That beat is beat 0 of every
pair of every partition, and it travels down each lane with a frame-start
marker, so that every partition counts beats from the same origin. A
partition takes the vector in its own slot of the rotation and processes it
under that slot's partition and pair. A tag that differs from the slot sets
the sticky bit ``TAG_ERROR`` of the partition's status register and changes
nothing else.

Output order and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Every vector spends the same number of cycles, ``LATENCY_CYCLES``, from its
beat on ``eq_data`` to its LLRs on ``llr_data``, whatever its partition, so
the LLR stream is the input stream delayed, in the same order and with the
same bubbles. Lane 0 LLRs are ``llr_data[119:0]`` with ``llr_tag[5:0]``, lane
1 LLRs are ``llr_data[239:120]`` with ``llr_tag[11:6]``. ``llr_tag`` is the
slot's ``{partition, pair}``, not the input tag.

Vector ``v`` of a pair is whitened and searched when it leaves the window
buffer, which happens when vector ``v + 128`` of the same pair arrives. The
first 96 vectors of each pair after an alignment feed the covariance and are
never output. ``llr_valid`` therefore rises with the output of vector 96 of
pair 0 of partition 0, which leaves when that pair's vector 224 (beat 7168)
arrives. From then on ``llr_valid`` is ``eq_valid`` delayed by
``LATENCY_CYCLES``. ``llr_valid`` is high when either lane carries a vector.
A lane without a vector (a partition in BIST) carries zero LLRs and a zero
tag.

Window schedule
---------------

A pair's window closes after each vector ``v = d + 96 j`` (j = 0, 1, ...) of
that pair, where ``d`` is the pair's close offset:

``d(p, k) = 12 * k + p + floor(p / 2)``

for partition p and pair k (0 to 94). Window j holds the vectors after the
close of window j - 1 up to and including ``d + 96 j``. Window 0, which ends
at vector d, is always the first after an alignment and is never sent: it
is partial unless d is 95, and it may have started in the middle of a stream.
Every window is numbered from the alignment, and its parity is bit 0 of j.
Vector 96 and every later vector belong to a window of index 1 or more.

Spacing at the matrix pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition p sits at hop ``h(p)`` from the spine head: 4 - p for partitions 0
to 3 and p - 3 for partitions 4 to 7. The close of pair k of partition p is in
beat ``32 d + 4 k + c`` (mod 3072, where ``c = p mod 4``), and its sum reaches
the matrix pipeline a fixed number of cycles plus ``2 h`` later. Modulo 3072
the arrival is

``a(p, k) = 388 k + 32 * (p + floor(p / 2)) + c + 2 h``.

The term ``c + 2 h`` lies between 2 and 11. Between two partitions of one
pair index the first term differs by at least 32, so arrivals are at least
23 cycles apart. Between pair indices the gap is at least 59 cycles, and the
wrap from pair 7 of partition 7 (3047) to pair 0 of partition 0 (3080) is 33
cycles. Every two sums therefore reach the matrix pipeline at least 23
cycles apart at full rate. Bubbles only add cycles between beats, so the
spacing holds for any stream. The matrix pipeline accepts a matrix every 16
cycles, the sum and coefficient buses carry one 4-beat packet per matrix,
and no two packets meet on either bus.

Partition datapath
------------------

A vector reaches the partition's lane register in cycle T. Every stage below
runs at a fixed offset from T. Vectors of a partition arrive at least four
cycles apart.

Residual former
~~~~~~~~~~~~~~~

Each 8-bit component ``u`` is sliced to the nearest grid level
``32 * (u >>> 5) + 16``, and its residual is ``e = u[4:0] - 16``, a value in
-16..15.

Covariance accumulator
~~~~~~~~~~~~~~~~~~~~~~

For residual ``e = (e_0, e_1, e_2, e_3)`` (complex), the update is
``R = e e^H``. Its 16 real terms, each 20-bit two's complement, are stored
in one 320-bit word, term t at bits ``[20 t + 19 : 20 t]``:

====  ==========  ===================================================
Term  Entry       Value
====  ==========  ===================================================
0-3   R_ii        ``eI_i^2 + eQ_i^2`` for i = 0..3
4,5   R_10        Re ``eI_1 eI_0 + eQ_1 eQ_0``, Im ``eQ_1 eI_0 - eI_1 eQ_0``
6,7   R_20        as above for (2, 0)
8,9   R_21        (2, 1)
10,11 R_30        (3, 0)
12,13 R_31        (3, 1)
14,15 R_32        (3, 2)
====  ==========  ===================================================

Macro m (0 to 4) of the five ``fakeregfile_64x64`` holds bits
``[64 m + 63 : 64 m]``. The row of pair k in window j is ``{j[0], k}``
(rows 0 to 15). The first update of every window writes the update itself,
later ones write the sum of the row and the update, so no row needs a reset.
A term of a sum over 96 vectors is at most 96 x 512 = 49,152 in magnitude.

When the window's last vector has been added, the 320-bit sum is sent to the
matrix pipeline on the sum bus as four beats of 80 bits, beat i carrying
bits ``[80 i + 79 : 80 i]``. The sum of window 0 is not sent.

Window buffer
~~~~~~~~~~~~~

Four ``fakeram_256x64`` banks delay each pair by 128 of its vectors. Bank
``k[2:1]`` holds pairs ``2 * k[2:1]`` and ``2 * k[2:1] + 1`` at address
``{k[0], v[6:0]}``. In the vector's frame the old word is read first and the
new vector is then written at the same address. The read word is vector
``v - 128`` of the pair, which is whitened and searched. A word that was never
written since power-up is read as it stands, and the output rule above keeps
it from reaching ``llr_valid``.

Coefficient memory
~~~~~~~~~~~~~~~~~~

One ``fakeram7_64x256``, single-port:

========  ===============================================================
Rows      Content
========  ===============================================================
0-15      W of pair k and window parity q at row ``2 k + q``, term t at
          ``[16 t + 15 : 16 t]`` in the term order of the covariance table
          (W_00, W_11, W_22, W_33, then Re and Im of W_10, W_20, W_21, W_30,
          W_31, W_32), two's complement with 11 fraction bits
16-23     priors of pair k at row ``16 + k``: ``[8 n + 7 : 8 n]`` is the
          prior of level index n of carrier a, ``[64 + 8 n + 7 : 64 + 8 n]``
          that of carrier b, each ``-ln P`` in units of 1/16 nat, unsigned.
          Bits [255:128] are not read by the datapath.
24-63     not used by the datapath
========  ===============================================================

Each vector reads its W row (of the window that holds the outgoing vector)
and its prior row at fixed offsets from T. A coefficient write from the
coefficient bus takes the first cycle that no read uses, and a ring access
takes the first free cycle after any pending coefficient write. Since reads
come in pairs at least four cycles apart, a coefficient write waits at most
three cycles however the stream is gapped or stopped.

Whitener
~~~~~~~~

The outgoing vector ``y`` (8-bit integers) is whitened with the lower
triangular W of its window (integers ``W_ij`` with 11 fraction bits):

``z_i = (sum_{j <= i} W_ij y_j + 8) >>> 4``

computed exactly in complex arithmetic and rounded once per component, so z
is in units of 2^-7. The whitener time-shares its multipliers over the four
cycles of a vector.

K-best search
~~~~~~~~~~~~~

The search runs over eight real layers l = 0..7: layer 2i is the I part of
sample i and layer 2i + 1 its Q part. Because ``W_ii`` is real, the I and Q
parts of a sample separate once the earlier samples are chosen. For a
candidate level ``a`` (odd, -7..7) the contribution of sample j to z_i is
``W_ij * a`` in units of 2^-7, exactly.

For a node whose earlier samples are ``x_j = aI_j + i aQ_j``, the layer's
target is the real or imaginary part of ``z_i - sum_{j < i} W_ij x_j``, and the
child with level a has

- error ``e = target - W_ii * a``, saturated to -8191..8191,
- cost ``(e * e) >> 10``, in units of 1/16 nat (16 bits),
- prior ``P[carrier(i)][n]`` from the prior row (8 bits),
- metric ``parent metric + cost + prior``, unsigned 20 bits, which cannot
  overflow.

Layer 0 expands the root into its eight children, and each later layer
expands each of the K survivors into eight children. The K children with the
smallest metrics survive. Ties are broken by the smaller parent rank, then by
the smaller level index n. The parent rank is the survivor's position in the
list of the previous layer (0 is the best). K is the parameter
``CANDIDATES`` (planned 4, accepted 2 to 6). It sets the size of the search
and never its throughput: the search accepts a vector every four cycles at
every K.

LLR former
~~~~~~~~~~

From the final list of K candidates with metrics ``M_k`` and bits, for each
of the 24 bits:

``D = min{M_k : bit = 1} - min{M_k : bit = 0}``

and the LLR is ``clamp(D >>> 3, -15, 15)``. Where no candidate has the bit
at 1, the LLR is 15, and where none has it at 0, -15.

Spine stage and partition buses
-------------------------------

Every bus between neighbors is registered once in each partition. All buses
run on ``clk``.

===========  =====================================================  =========
Bus          Signals (each ``_in_`` from one neighbor, ``_out_`` to   Direction
             the other)
===========  =====================================================  =========
Input lane   ``lane_*_valid``, ``lane_*_start``, ``lane_*_data[69:0]`` outward
Reset        ``reset_in_n``, ``reset_out_n``                          outward
LLR          ``llr_*_valid``, ``llr_*_tag[5:0]``, ``llr_*_data[119:0]`` inward
Sum          ``sum_*_valid``, ``sum_*_tag[6:0]``, ``sum_*_data[79:0]``  inward
Coefficient  ``coef_*_valid``, ``coef_*_tag[6:0]``, ``coef_*_data[63:0]`` outward
===========  =====================================================  =========

The sum and coefficient tags are ``{partition[2:0], pair[2:0], parity}`` and
stand on each of the four beats, which follow back to back, lowest bits
first. A partition adds its own LLRs and sums in the empty cycles of the
inward buses, and takes the coefficient packets whose tag names it. Its own
LLRs leave the partition ``2 * (4 - h)`` cycles later than at the outermost
hop, so that every vector reaches ``llr_data`` after the same latency.

Reset travels with the input lane: ``reset_out_n`` is ``reset_in_n``
registered, so partition hop h leaves reset h cycles after the spine head.

Control ring
------------

The ring carries 16-bit words on ``ring_clk`` through nine nodes, one
register stage each: from ``ring_in_*`` on the west edge through partitions
0 to 3, the top node, partitions 4 to 7, and back to ``ring_out_*``. An access
is two words on consecutive cycles with ``ring_in_valid`` high:

=======  ========================================================
Word     Bits
=======  ========================================================
command  [15:12] node (0 to 7 partitions, 8 top), [11] write,
         [10] acknowledge, [9:0] register address
data     write data, or any value for a read
=======  ========================================================

The addressed node performs the access, sets the acknowledge bit of the
command word and, for a read, replaces the data word with the register's
value. Other nodes pass both words unchanged. A command word with the
acknowledge bit already set is passed unchanged. A node in reset drives
``valid`` low and performs nothing.

Register maps are in the interface document.

Clocks, resets and modes
------------------------

=========  =========  ===============================  ==========================
Clock      Port       Period                           Drives
=========  =========  ===============================  ==========================
clk        clk        888.9 ps (10 ns in shift)        datapath, memories, BIST,
                                                       matrix pipeline
ring_clk   ring_clk   5 ns (10 ns in shift)            ring nodes, ring-side
                                                       configuration
tck        tck        20 ns                            TAP
=========  =========  ===============================  ==========================

The three clocks are asynchronous. In shift mode the tester drives ``clk``
and ``ring_clk`` from one timing set, so they are timed as related there.

========== ========= ======================================================
Reset      Domain    Scope
========== ========= ======================================================
rst_n      clk       datapath, schedules, alignment, BIST engines (not
                     their fail flags). The window buffer refills, and
                     ring-side configuration is kept.
ring_rst_n ring_clk  ring nodes and configuration, back to defaults
trst_n     tck       TAP to Test-Logic-Reset, IR to IDCODE, BIST_CTRL
                     cleared, with no TCK edge needed
========== ========= ======================================================

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-stage reset synchronizers at the spine head and the top. Flip-flops
elsewhere use synchronous reset or none, because ASAP7 has no scan flip-flop
with an asynchronous reset. The TAP's state, instruction and BIST_CTRL
registers are reset asynchronously and directly by ``trst_n`` with no
synchronizer. IEEE 1149.1 requires TMS to be high while ``trst_n`` rises, so
the release cannot race a state change, and the TAP keeps step with the other
devices on the chain from the first TCK edge.

A handshake between two domains returns to idle at both ends when either
domain is reset alone: each side sees the other's reset through a
synchronizer. The ``clk`` side loads every quasi-static configuration
register when its own reset ends, and loads the defaults when it sees the
synchronized ring reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

=========== ======= ============================================================
Reset       Minimum Reason
=========== ======= ============================================================
rst_n       120 ns  two clk cycles of synchronizer, four hops and a pipeline
                    flush of at most 64 clk cycles (57 ns), three ring_clk
                    cycles for the ring side to see it (15 ns), and six TCK
                    periods (120 ns) so that the TAP sees BIST done fall before
                    any status capture can take it
ring_rst_n  40 ns   three ring_clk cycles for the synchronizer and the ring
                    stages, and eight clk cycles for the clk side to see it
trst_n      20 ns   one TCK period; the reset itself is asynchronous
=========== ======= ============================================================

No port accepts a transfer while the logic behind it is in reset.

Modes
~~~~~

All three clocks are defined in every mode. The partition has no ``tck``.

=========  ==================================  ================================
Mode       Case analysis                        Clocks
=========  ==================================  ================================
func       test_mode=0, scan_en=0, BIST idle    clk 888.9 ps, ring_clk 5 ns,
                                                tck 20 ns, asynchronous
shift      test_mode=1, scan_en=1               clk and ring_clk 10 ns,
                                                related, tck 20 ns
capture    test_mode=1, scan_en=0               as func
bist       test_mode=0, scan_en=0, BIST owns    as func
           the memories
tap        test_mode=0, scan_en=0, TAP active,  as func
           BIST idle
=========  ==================================  ================================

Test
----

Scan
~~~~

Every flip-flop except the TAP's and the first stages of the reset
synchronizers is on a scan chain. Each partition has eight chains, balanced
within 2% and ordered by placement, each ending on a lockup latch on the
partition's own tree. Cluster chain i runs from ``scan_in[i]`` through chain
i of partitions 0 to 3, the top's own share, partitions 4 to 7, and back to
``scan_out[i]`` on the west edge, with a lockup latch wherever it changes
clock tree. ``test_mode`` bypasses the reset synchronizers so that resets are
controllable from their ports.

Memory BIST
~~~~~~~~~~~

Each partition's BIST engine runs March C- on its ten macros at core speed:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

with all-zero and all-one words. It compares each macro's own read data and
keeps one fail flag per macro. ``bist_run`` comes from BIST_CTRL in the TAP
and crosses into ``clk`` through a synchronizer. A rising ``bist_run`` clears
the fail flags and starts the run; ``bist_done`` rises at the end and stays
high until ``bist_run`` falls. The fail flags are kept through ``rst_n`` and
cleared only when a new run starts. While ``bist_run`` is high the partition
takes no vector and sends no LLR. March C- overwrites coefficients and
priors, so ``rst_n`` and a prior reload follow a run.

Fail flag order in ``bist_fail[9:0]``: 0 to 4 covariance macros, 5 to 8
window-buffer banks 0 to 3, 9 coefficient memory.

TAP
~~~

An IEEE 1149.1 controller with a 4-bit instruction register, sitting as one
device on the chip's TDI-TDO chain. TDO changes on the falling edge of TCK
and ``tdo_en`` is high in Shift-IR and Shift-DR. The instruction register
captures 0101.

==========  =====  ======  ===================================================
Register    Code   Length  Content
==========  =====  ======  ===================================================
BYPASS      1111   1       captures 0; every code not listed selects it
IDCODE      0001   32      version [31:28] = 1, part [27:12] = 0x5D31,
                           manufacturer [11:1] = ``idcode_manufacturer``, [0] = 1
BIST_CTRL   1000   1       bit 0: run; captures the current value, updates on
                           Update-DR
BIST_STATUS 1001   88      [7:0] done of partitions 0 to 7, [87:8] fail flags,
                           partition p's flag f at bit 8 + 10 p + f; a
                           partition's flags read as 0 until its done is seen
==========  =====  ======  ===================================================

After Test-Logic-Reset the instruction is IDCODE.
