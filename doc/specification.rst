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

The planned size is the one measured with ``CANDIDATES`` at 2, the value in
its accepted range nearest the first estimate. A partition holds about
56,100 cells after synthesis and 71,000 after placement, and the top about
20,900 and 28,800, so the cluster places about 597,000 cells. This replaces
the first estimate of 24,000 cells a partition and 14,000 in the top, which
the design misses by factors of 2.3 and 1.5 and which the sign-off's pending
list keeps as open misses with their figures.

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
the lane 0 tag {0,0} and the lane 1 tag {4,0}. The first beat that the head
can take is the one sampled by the fourth rising edge of ``clk`` after
``rst_n`` rises, and earlier beats are dropped. An edge that meets the
release counts as the first, and the synchronizer may then take the release
only at the next edge, in which case the first beat is the one sampled by the
fifth.

The aligning beat is beat 0 of every pair of every partition. It travels
down each lane with the frame-start marker ``lane_start``, so that every
partition counts beats from the same origin.

A partition counts the valid beats of its lane from the marker. The count
restarts at 0 on every beat that carries the marker, and until the first
marker after a reset the partition takes no beat. The partition takes the
beat whose count modulo 4 equals ``c = partition_id[1:0]``. It processes
that beat under the slot's pair ``k = (count / 4) mod 8`` and vector index
``m = count / 32``, whatever the tag says. A tag that differs from
``{partition_id, k}`` sets the sticky bit ``TAG_ERROR`` of the partition's
status register and changes nothing else. While the memory test runs the
partition takes no beat, but it goes on counting beats, so it stays aligned.

Output order and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The cluster is a fixed-latency pipeline. ``LATENCY_CYCLES`` (85) cycles
after a beat is on ``eq_data``, the LLR beat that belongs to it is on
``llr_data``, whatever its partition, so the LLR stream is the input stream
delayed, in the same order and with the same bubbles. The LLRs of that beat
are those of the vectors that left the window buffers when the beat arrived
(vector ``v - 128`` of each lane's pair, below). Lane 0 LLRs are
``llr_data[119:0]`` with ``llr_tag[5:0]``, lane 1 LLRs are
``llr_data[239:120]`` with ``llr_tag[11:6]``. ``llr_tag`` is the slot's
``{partition, pair}``, not the input tag. With one input and one output
register in the spine head, ``LATENCY_CYCLES`` is ``DETECTOR_LATENCY + 14``
(section Spine stage and partition buses), and ``DETECTOR_LATENCY`` is 71.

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

for partition p and pair k, so d lies between 0 and 94. Window j holds the
vectors after the close of window j - 1 up to and including ``d + 96 j``.
Window 0, which ends at vector d, is the first after an alignment. It is
never sent, because it holds fewer than 96 vectors and may have started in
the middle of a stream. Every window is numbered from the alignment, and its
parity is bit 0 of j.
Vector 96 and every later vector belong to a window of index 1 or more.

The window of vector ``v`` is therefore 0 for ``v <= d`` and
``floor((v - d - 1) / 96) + 1`` above it. The partition keeps ``m mod 96``
and the parity of ``floor(m / 96)`` for the arriving vector, and the same
pair of values for ``m - 128``, so that the window parity of the arriving
vector and that of the vector leaving the window buffer both follow from one
comparison with d. The first update of a window is the vector with
``m mod 96 = d + 1``, or the first vector after the alignment.

Spacing at the matrix pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition p sits at hop h(p) from the spine head: 4 - p for partitions 0 to
3 and p - 3 for partitions 4 to 7. It takes the beats whose count modulo 4
is ``c = p mod 4``, so the close of window j (j = 1, 2, ...) of its pair k
is in beat ``32 (d + 96 j) + 4 k + c``, counted from beat 0 of the
alignment. A beat on ``eq_data`` in cycle t brings its window's sum to the
matrix pipeline, as the sum's first beat, in cycle ``t + 6 + 2 h``:

=====================================  ======  ==========================
Register                               Cycles  Module
=====================================  ======  ==========================
input register of the head             1       ``spine_head``
lane register of each partition        h       ``spine_stage``
slot register                          1       ``frame_schedule``
window register                        1       ``frame_schedule``
held residual (``add_valid``)          1       ``covariance_accumulator``
slice register, first beat of the sum  1       ``covariance_accumulator``
sum register of each partition         h       ``spine_stage``
sum register of the head               1       ``spine_head``
=====================================  ======  ==========================

At full rate, with beat 0 in cycle 0, the sum of pair k of partition p in
window j therefore arrives in cycle

``a = 3072 j + 388 k + 32 (p + floor(p / 2)) + c + 2 h + 6``

where ``c + 2 h + 6`` is 14, 13, 12, 11, 8, 11, 14 and 17 for partitions 0
to 7. The sums of a window come in the order of the pair index and, within
it, of the partition. The gaps between consecutive arrivals are:

===================================================  ============  =========
Between                                              Gap (cycles)  Per frame
===================================================  ============  =========
partitions 0 and 1, and 2 and 3, of one pair index   31            16
partitions 4 and 5, and 6 and 7                      35            16
partitions 3 and 4                                   61            8
partitions 1 and 2                                   63            8
partitions 5 and 6                                   67            8
partition 7 of pair k and partition 0 of pair k + 1  65            7
partition 7 of pair 7 and partition 0 of pair 0 of   33            1
the next window
===================================================  ============  =========

Every two sums therefore reach the matrix pipeline at least 31 cycles apart
at full rate. ``flow/release_1_2/sum_spacing.py`` enumerates the arrival of
every sum of three frames after an alignment from the terms and registers
of the RTL and finds exactly these gaps, and ``make RELEASE=1.2
sum-spacing`` fails if any is below 31 cycles.

Window 0 of each pair sends no sum, so the first sum after an alignment is
that of partition 0, pair 0, window 1 in cycle 3086, and the first frame
already follows the table. A core reset clears the pipeline's schedule, and
the next alignment again leaves at least 3,086 cycles before the first sum.
A partition in the memory test takes no beat and closes no window, which
only removes sums.

Invalid beats only widen the gaps. Two closes in beats b1 < b2 of
partitions at hops h1 and h2 arrive ``(t(b2) - t(b1)) + 2 (h2 - h1)``
cycles apart, where t(b) is the cycle of beat b on ``eq_data``. Every
register on the path is loaded in every cycle, so a gapped or stopped
stream makes ``t(b2) - t(b1)`` larger than ``b2 - b1`` and leaves the hop
term unchanged. Each difference is thus at least its full-rate value.
Closes lie at least 33 beats apart and the hop terms of two partitions
differ by at most 6 cycles, so no sum overtakes another, and the order and
the minimum of 31 cycles hold for any stream.

Two sums keep their spacing at every spine stage that both pass, because
both take the same registers from there to the head, and their coefficient
packets leave the pipeline a fixed number of cycles after them. The matrix
pipeline of releases 1.0 and 1.1 accepts a sum every 16 cycles and that of
release 1.2 every 31 (section Area recovery of the top (release 1.2)). The
sum and coefficient buses carry one 4-beat packet per matrix, and no two
packets meet on either bus.

In nine runs of the cluster testbench under a monitor that reads it through
hierarchical names (``make RELEASE=1.2 schedule-runs``), each of 2,421 sums
reached the matrix pipeline ``6 + 2 h`` cycles after its close beat, in the
order of the beats. The least gap was 31 cycles at full rate and 37 cycles
in the run with bubbles (run record: release 1.2 schedule).

Coefficient deadline
~~~~~~~~~~~~~~~~~~~~

The coefficients of window j must be written into the partition's
coefficient memory within 96 cycles of the beat that carries the window's
last vector on ``eq_data`` (cycle t). That vector reaches the lane register
of the partition at hop h in cycle ``T = t + 1 + h``, so the write of row
``2 k + j[0]`` must come in cycle ``T + 95 - h`` or earlier. The partition
watches every close that it sends. If the write of the row has not come by
that cycle, the partition sets the sticky bit ``LATE_COEFFICIENT`` of its
status register in cycle ``T + 97 - h``, whether the write comes later or
not at all, and an assertion in the RTL fails. Windows of a partition close
at least 384 beats apart, so one watch covers all eight pairs. The watch is
off while ``bist_run`` is high, so a window whose coefficient packet the
memory test loses sets no LATE_COEFFICIENT.

The write of the row follows the close by a fixed number of cycles but for
its wait behind the coefficient memory's reads. With L the latency of the
matrix pipeline (its first coefficient beat L cycles after the sum's first
beat, 47 in every release), the steps are:

==================================================  ================  ==================================
Step                                                Cycle             Register
==================================================  ================  ==================================
close seen                                          T + 2             window register, ``frame_schedule``
sum's first beat at the matrix pipeline             T + 5 + h         sum register of the head
first coefficient beat leaves the pipeline          T + 5 + h + L     ``out_valid``, ``matrix_pipeline``
first beat in the head's coefficient register       T + 6 + h + L     ``spine_head``
first beat in the partition's coefficient register  T + 6 + 2 h + L   ``spine_stage``, h hops
last beat captured, write pending                   T + 9 + 2 h + L   ``coefficient_memory``
write, earliest                                     T + 10 + 2 h + L  ``coefficient_memory``
write, latest                                       T + 13 + 2 h + L  after three reads in a row
==================================================  ================  ==================================

A pending write takes the first cycle without a read, and no more than
three reads follow each other (section Second read of the W row), so the
write comes at most four cycles after the packet's last beat. Against the
deadline of ``T + 95 - h`` this leaves a margin of ``82 - 3 h - L`` cycles,
which is smallest at hop 4:

===  ==========  ======  ======  ======  ======  ======
Hop  Partitions  L = 47  L = 48  L = 49  L = 50  L = 51
===  ==========  ======  ======  ======  ======  ======
1    3, 4        32      31      30      29      28
2    2, 5        29      28      27      26      25
3    1, 6        26      25      24      23      22
4    0, 7        23      22      21      20      19
===  ==========  ======  ======  ======  ======  ======

Both sides of the head have the same registers, so partitions at the same
hop have the same margin. A pipeline latency of up to 68 cycles leaves at
least two cycles at hop 4. ``flow/release_1_2/deadline_margin.py`` derives
the table from the RTL for any L (``make RELEASE=1.2 deadline-margin``,
with ``MATRIX_LATENCY`` for a latency that the RTL does not give) and fails
below two cycles at any hop.

In nine monitored runs of the cluster testbench every coefficient packet
and write came at its derived cycle. The run with bubbles made writes wait
the full three cycles at every hop and gave the watch a least slack of 23
cycles at hop 4, the derived margin at L = 47. The other runs waited at most
two cycles (run record: release 1.2 schedule).

Partition datapath
------------------

A vector reaches the partition's lane register in cycle T, and every step
below runs at a fixed offset from T. Vectors of a partition arrive at least
four cycles apart, so no two vectors share a stage or a memory port. The
steps of one vector are:

===============  ==============================================================
Cycle            Step
===============  ==============================================================
T                slot match on the lane register
T + 1            residual registered, window buffer read
T + 2            window positions and tag check registered, window buffer
                 write, covariance row read, prior row read
T + 3            outer product terms registered, old vector and prior row
                 captured, W row read
T + 4            covariance row registered, detector start
T + 5            row sum registered and written
T + 6 to T + 9   sum beats 0 to 3 on ``sum_out_*``
T + 4 + L        detector result
T + 5 + L + D    LLRs on ``llr_out_*``
===============  ==============================================================

Here L is ``DETECTOR_LATENCY`` and D is the equalizing delay
``2 * (4 - h)`` of the partition at hop h. A tag error is reported to the
status register in cycle T + 2. The sum beats appear only for a close that
is sent, and the reads of the coefficient memory and the detector start
only for a vector that leaves the window buffer with an index of 96 or
more. A reset of the ``clk`` domain clears every step in flight, and the
partition takes nothing until the next ``lane_start``. Release 1.1 sums the
covariance row in slices, sends the sum beats one cycle earlier and reads
the W row a second time (section Area recovery (release 1.1)).

Residual former
~~~~~~~~~~~~~~~

Each 8-bit component ``u`` is sliced to the nearest grid level
``32 * (u >>> 5) + 16``, and its residual is ``e = u[4:0] - 16``, a value in
-16..15. In two's complement this is ``u[4:0]`` with bit 4 inverted.

Covariance accumulator
~~~~~~~~~~~~~~~~~~~~~~

For residual ``e = (e_0, e_1, e_2, e_3)`` (complex), the update is
``R = e e^H``. Its 16 real terms, each 20-bit two's complement, are stored
in one 320-bit word, term t at bits ``[20 t + 19 : 20 t]``:

======  ======  ==========================================================
Term    Entry   Value
======  ======  ==========================================================
0-3     R_ii    ``eI_i^2 + eQ_i^2`` for i = 0..3
4, 5    R_10    Re ``eI_1 eI_0 + eQ_1 eQ_0``, Im ``eQ_1 eI_0 - eI_1 eQ_0``
6, 7    R_20    as above for (2, 0)
8, 9    R_21    (2, 1)
10, 11  R_30    (3, 0)
12, 13  R_31    (3, 1)
14, 15  R_32    (3, 2)
======  ======  ==========================================================

Macro m (0 to 4) of the five ``fakeregfile_64x64`` holds bits
``[64 m + 63 : 64 m]``. The row of pair k in window j is ``{j[0], k}``
(rows 0 to 15). The first update of every window writes the update itself,
later ones write the sum of the row and the update, so no row needs a reset.
A term of a sum over 96 vectors is at most 96 x 512 = 49,152 in magnitude.

The products of the residual components take one stage and the terms
another. The row read in T + 2 is registered before the addition, because
the memory's clock-to-output and a 20-bit carry chain do not fit one cycle,
so the row meets the terms in T + 4 and the sum is written in T + 5. The accesses of two vectors are at least four cycles
apart, and the next update of the same row comes 32 beats later, so a read
never meets a write of its own row. Release 1.1 has no row register and
writes each macro as its slice is summed (section Area recovery (release 1.1), Covariance accumulator in
slices).

When the window's last vector has been added, the 320-bit sum is sent to the
matrix pipeline on the sum bus as four beats of 80 bits, beat i carrying
bits ``[80 i + 79 : 80 i]``, with the tag ``{partition, k, j[0]}``. The beats
are taken from the word just written, which stays in its register for the
four cycles of the packet. The sum of window 0 is not sent.

Window buffer
~~~~~~~~~~~~~

Four ``fakeram_256x64`` banks delay each pair by 128 of its vectors. Bank
``k[2:1]`` holds pairs ``2 * k[2:1]`` and ``2 * k[2:1] + 1`` at address
``{k[0], m[6:0]}``. The old word is read in T + 1 and the new vector is
written at the same address in T + 2. The read word is vector ``m - 128``
of the pair, which is whitened and searched. It is held from T + 3 to T + 6.
Release 1.1 takes it from the bank outputs without a register of its own
(section Area recovery (release 1.1), Window buffer read).
A word that was never written since power-up is read as it stands, and the
output rule above keeps it from reaching ``llr_valid``.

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

A vector that leaves the window buffer with an index of 96 or more reads
its prior row in T + 2 and the W row of the window that holds it (row
``2 k + q`` of the old vector's window parity) in T + 3. Bits [127:0] of the
prior row are captured, and the detector starts in T + 4 with the old
vector, the W row as it leaves the memory, the priors and the tag
``{partition, k}``. A coefficient write from the
coefficient bus takes the first cycle that no read uses, and a ring access
takes the first free cycle after any pending coefficient write. Since reads
come in pairs at least four cycles apart, a coefficient write waits at most
three cycles however the stream is gapped or stopped. The memory reports
each coefficient write with its row one cycle after the write. In release
1.1 the detector reads the W row a second time, a coefficient write waits
at most four cycles, and a ring write to a W row can be held (section Area recovery (release 1.1), Second
read of the W row and Ring writes to W rows).

Whitener
~~~~~~~~

The outgoing vector ``y`` (8-bit integers) is whitened with the lower
triangular W of its window (integers ``W_ij`` with 11 fraction bits):

``z_i = (sum_{j <= i} W_ij y_j + 8) >>> 4``

computed exactly in complex arithmetic and rounded once per component, so z
is in units of 2^-7. A product takes at most 24 bits, a sum 26 bits and a
component of z 22 bits, so no step saturates.

The detector registers its vector, W row, prior row and tag in its start
cycle S. Eight 16 x 8 multipliers then form the products of two components
per cycle, and the products of a cycle are summed and rounded in the next:

==========  =====================  ===============
Products    Components             Ready from
==========  =====================  ===============
S + 1       Re z_0, Re z_3         S + 3
S + 2       Im z_0, Im z_3         S + 4
S + 3       Re z_1, Re z_2         S + 5
S + 4       Im z_1, Im z_2         S + 6
==========  =====================  ===============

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

Layer 0 expands the root, which has rank 0, into its eight children, and
each later layer expands each of the K survivors into eight children. The K
children with the smallest metrics survive. Ties are broken by the smaller
parent rank, then by the smaller level index n. The parent rank is the
survivor's position in the list of the previous layer (0 is the best). K is
the parameter ``CANDIDATES`` (accepted 2 to 6). It is set to 2, the value
nearest the size estimate at the first synthesis. It sets the size of the search and never its throughput: the search accepts a vector every four
cycles at every K. The reference model of the whitener, the search and the
LLR former is ``model/search.py``.

Layer schedule
^^^^^^^^^^^^^^

Layer l starts in S + 3 + 8 l and takes eight cycles, of which it holds a
vector for four. A start may therefore follow the previous one after four
cycles or any longer gap. Starts closer together are an error, which an
assertion in the detector reports.

In the four cycles of a layer, batch c (0 to 3) forms the children with level
indices 2c and 2c + 1 of every parent. Their errors are formed in one cycle
and their metrics in the next, with one squarer per child. In the third cycle
every pair of children of the batch is compared and the batch's best K are
ranked, and in the fourth they are merged into the running list of K. A
child of an earlier batch wins a tie against a child of the same parent,
because its level index is smaller. After the fourth batch the list holds the
survivors in rank order. Layer 0 has one parent, and every parent of layer 1
has the same target ``Im z_0``, so both form two costs per cycle. Layer 1
forms its costs one cycle ahead and adds only the parent metric per child.

A survivor of layers 1 to 6 carries the target of the next layer. The part
of that target which the survivor's own level does not change is formed for
each parent, one parent per cycle in each of ``ceil(K / 4)`` units, and each
survivor adds the term of its level (``Im W_{i,i-1} * aQ_{i-1}`` for the real
target of sample i, nothing for an imaginary target). Release 1.1 forms the
imaginary targets in two halves at K = 2 (section Area recovery (release 1.1), Target units). A carried
target is held to -262,143..262,143. Because ``|W_ii * a| <= 229,376``, a target
beyond that range gives every child the same saturated error as the limit,
so the holding changes no result.

Metrics are carried relative to the best survivor of the previous layer,
which changes no order and no difference between metrics. Every child of the
best parent then has a metric of at most 65,775 (65,520 + 255), so at least
eight children lie at or below that value, and a child above 131,071 is held
at 131,071 without changing the survivors. The hardware therefore keeps
metrics in 17 bits.

Size
^^^^

A layer holds 2K error units and squarers, K (2K - 1) comparisons of 17-bit
metrics for the batch and K^2 for the merge (layers 0 and 1 two squarers, and
layer 0 fewer comparisons). The W row, the priors, z and the tag travel with
their vector in registers that hop at most four cycles, because up to 18
vectors are in flight. They take 5,388 register bits at every K, and the
input registers another 454. Release 1.1 removes 1,152 of these bits (section Area recovery (release 1.1),
Second read of the W row).

The flip-flops of the library have only an inverted output, so a plain delay
stage would need an inverter between every two stages. Every other stage of
these delay lines therefore holds the complement of its vector, and the
inverted output of one stage feeds the next stage directly.

Synthesis of the detector alone at the slow corner (888.9 ps, 27 ps of
uncertainty, low and regular threshold cells, clock gates inferred for the
registers with an enable) gives these estimates before layout.

====  ========  =========  ==========  ==========
K     Cells     Registers  Area (um2)  Slack (ps)
====  ========  =========  ==========  ==========
2     41,805    10,307     6,681       5
3     55,629    11,765     8,537       1
4     73,497    13,223     10,768      21
5     92,238    14,744     13,382      13
6     112,222   16,202     16,092      23
====  ========  =========  ==========  ==========

At 820 ps the same design still closes (K = 2 with 43,488 cells and 1 ps,
K = 4 with 75,866 cells and 12 ps), so the stages hold about 8% of margin,
and the small slacks above show only that synthesis spends spare time on area.

LLR former
~~~~~~~~~~

From the final list of K candidates with metrics ``M_k`` and bits, for each
of the 24 bits:

``D = min{M_k : bit = 1} - min{M_k : bit = 0}``

and the LLR is ``clamp(D >>> 3, -15, 15)``. Where no candidate has the bit
at 1, the LLR is 15, and where none has it at 0, -15.

The final list is in rank order with the best candidate at relative metric
0, so one minimum of every bit is 0 and the other is the metric of the first
candidate whose bit differs, if there is one. The former forms the six LLRs
of one sample per cycle from S + 67 to S + 70. The LLR word and the tag leave
the detector with ``out_valid`` in S + 71 at every K. The latency
``DETECTOR_LATENCY`` (71) is given by the package ``detector_pkg``.

Matrix pipeline
---------------

The matrix pipeline in the top turns each window sum into the whitening
matrix of its window. For a sum S it forms ``A = S + G I``, where G is the
diagonal loading of register ``LOADING``, the Cholesky factor ``A = L L^H``
and ``W = sqrt(96) L^-1``, which is the inverse of the factor of the
covariance ``C = A / 96``, and sends W in the coefficient format of the
coefficient memory. One pipeline serves all 64
pairs. It accepts a sum every 16 cycles and sends its W a fixed 47 cycles
after the sum's first beat. The reference model of its arithmetic is
``model/matrix.py``.

Ports
~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
clk                in     1      core clock
reset              in     1      synchronous, active high
loading            in     16     diagonal loading, quasi-static, sampled in the
                                 first beat of each sum
sum_west_valid     in     1      sum bus from partitions 0 to 3
sum_west_tag       in     7      ``{partition, pair, parity}``
sum_west_data      in     80     beat i carries sum bits ``[80 i + 79 : 80 i]``
sum_east_*         in            the same from partitions 4 to 7
coef_west_valid    out    1      coefficient packet for partitions 0 to 3
coef_west_tag      out    7      tag of the sum
coef_west_data     out    64     beat i carries W bits ``[64 i + 63 : 64 i]``
coef_east_*        out           the same for partitions 4 to 7
overrun            out    1      pulse, to ``MATRIX_OVERRUN``
=================  =====  =====  ==============================================

Packets
~~~~~~~

A beat with valid high on either sum bus starts a packet unless it is one of
the three beats that follow a packet's first beat. The first beat's tag is
kept. The coefficient packet's first beat leaves 47 cycles after the sum's
first beat, followed by the other three on consecutive cycles, each with the
tag. The valid goes high on ``coef_west_valid`` when the tag's partition is 0
to 3 and on ``coef_east_valid`` otherwise. Both coefficient buses carry the
same data and tag, and only the valids tell them apart.

Sums must start at least 16 cycles apart across both buses. ``overrun`` is
high for one cycle, one cycle after a sum starts less than 16 cycles after the
previous one, and the coefficients of both sums are then undefined. The
window schedule keeps every two sums at least 31 cycles apart. In release 1.2
the bound is 31 cycles in place of 16 (section Matrix pipeline at 31
cycles).

``reset`` clears the schedule in one cycle, so a sum in flight is dropped and
no coefficient packet leaves until a new sum has passed. A sum whose first
beat comes in the first cycle after reset is processed normally.

Arithmetic
~~~~~~~~~~

Every value is an integer. ``round(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)``,
and ``sat_n(x)`` limits x to the range of an n-bit two's complement number.
Complex values are rounded and saturated part by part, and their products are
exact.

==========================  ===========  ================================  ======
Value                       Bits         Unit                              Symbol
==========================  ===========  ================================  ======
pivot and off-diagonal      20 signed    1/4                               d, V
reciprocal root             16 unsigned  ``2^(k-23)`` with shift k (0..9)  y
factor                      17 signed    ``2^-7``                          L
inverse                     20 signed    ``2^-15``                         W
partial row                 19 signed    ``2^-(5+k)`` of row i             N'
==========================  ===========  ================================  ======

The sum's terms, in the term order of the covariance accumulator, are read as
20-bit two's complement numbers. Each diagonal term gives the pivot
``d_i = 4 (clamp(S_ii, 0, 65535) + G)`` and each part of an off-diagonal term
gives ``V_ij = 4 clamp(S_ij, -65535, 65535)``.

The factor is formed one column at a time, for j = 0 to 3:

1. ``(y_j, k_j) = root(max(d_j, 1))``.
2. ``L_ij = sat_17(round(V_ij y_j, 18 - k_j))`` for every i > j.
3. ``d_i = sat_20(round(4096 d_i - |L_ij|^2, 12))`` for every i > j.
4. ``V_im = sat_20(round(4096 V_im - L_ij conj(L_mj), 12))`` for every
   i > m > j.

``root(p)`` for p in 1 to 2^19 - 1 takes the smallest k for which
``x = 4^k p`` is at least 2^17. With ``F(z) = floor(sqrt(floor(2^52 / z)))``,
``e = floor(x / 4096)`` (32 to 127) and ``u = x mod 4096``, the table holds
``T = F(4096 e)``, ``B = F(4096 (e + 1))``, ``M = F(2048 (2 e + 1))``,
``base = floor((3 T - B + 2 M + 2) / 4)`` and ``slope = T - B``, and
``y = floor((base - floor(slope u / 4096) + 2) / 4)``. The result lies in
23171 to 46339, and ``y 2^(k-23)`` is within a relative 6e-5 of
``2 / sqrt(p)``.

The inverse follows from the factor. The diagonal is
``W_jj = sat_20(round(40132 y_j, 20 - k_j))``, where 40132 is
``round(sqrt(96) 2^12)``. For i > j,
``N_ij = -sum_{m=j}^{i-1} L_im W_mj`` exactly,
``N'_ij = sat_19(round(N_ij, 17 - k_i))`` and
``W_ij = sat_20(round(N'_ij y_i, 13))``. Each coefficient is
``sat_16(round(W, 4))``, in the term order of the coefficient memory.

The clamp of the pivot at 1 and the saturation of every value bound all
results, so any sum, including a zero, singular or out-of-range one, gives a
defined W. A pivot of 1 or less (in units of 1/4) saturates its diagonal
coefficient at 32767. A zero sum with zero loading gives 32767 on the diagonal
and 0 elsewhere.

Accuracy
~~~~~~~~

Sums of 96 residual vectors were drawn from one to four complex Gaussian
sources mixed at random into the four components, at noise levels of 0.5 to
10 (8-bit units), and clipped to -16..15 like the residual former's output.
The table gives the largest entry of ``|W C W^H - I|`` over 500 sums per row,
for the pipeline's W and for the exact W rounded to the coefficient format.

=======  =======  ==================  ==========  =========  ============
Sources  Loading  Condition, at most  Mean error  Max error  Max, rounded
=======  =======  ==================  ==========  =========  ============
4        96       165                 0.0037      0.0091     0.0091
3        96       223                 0.0035      0.0111     0.0097
2        96       377                 0.0031      0.0100     0.0104
1        96       650                 0.0027      0.0097     0.0110
4        12       411                 0.0039      0.0087     0.0086
1        12       2184                0.0063      0.0261     0.0090
4        0        533                 0.0041      0.0102     0.0092
=======  =======  ==================  ==========  =========  ============

At the reset loading of 96 the error is that of the coefficient format
itself. With weak loading and a single source the factor's 7 fraction bits
cost up to three times more.

Schedule
~~~~~~~~

The pipeline contains two reciprocal root units, one for pivots 0 and 1 and
one for pivots 2 and 3, and three pairs of 20 by 17 bit multipliers, one pair
for each of the first three columns of the factor. A multiply takes two
stages and its result is rounded in a third. Every unit and every register
serves one sum for at most 16 consecutive cycles, so any spacing of 16 cycles
or more between sums is accepted, and up to four sums are in flight.

=======  ============================================================
Cycle    Step (cycle 0 holds the sum's first beat)
=======  ============================================================
2        root of pivot 0
6..21    column 0 and the first column of the inverse
14       root of pivot 1
18..31   column 1, W_11, W_10 and the second row of the inverse
26       root of pivot 2
30..45   column 2, W_22, W_20, W_21 and the last row of the inverse
38       root of pivot 3
47..50   coefficient packet
=======  ============================================================

Spine stage and partition buses
-------------------------------

Every bus between neighbors is registered once in each partition, and all
buses run on ``clk``. Each ``_in_`` port comes from one neighbor and the
matching ``_out_`` port goes to the other.

===========  ===========================================  =========
Bus          Signals                                      Direction
===========  ===========================================  =========
Input lane   ``lane_*_valid``, ``lane_*_start``,          outward
             ``lane_*_data[69:0]``
Reset        ``reset_in_n``, ``reset_out_n``              outward
LLR          ``llr_*_valid``, ``llr_*_tag[5:0]``,         inward
             ``llr_*_data[119:0]``
Sum          ``sum_*_valid``, ``sum_*_tag[6:0]``,         inward
             ``sum_*_data[79:0]``
Coefficient  ``coef_*_valid``, ``coef_*_tag[6:0]``,       outward
             ``coef_*_data[63:0]``
===========  ===========================================  =========

The sum and coefficient tags are ``{partition[2:0], pair[2:0], parity}`` and
stand on each of the four beats, which follow back to back, lowest bits
first. A partition adds its own LLRs and sums in the empty cycles of the
inward buses, and takes the coefficient packets whose tag names it from its
register of the coefficient bus. The schedule keeps the partition's own
beats out of cycles that already carry a beat. Should they meet, the
partition's beat is sent, the other is lost and an assertion in the RTL
fails.

Reset travels with the input lane: ``reset_out_n`` is ``reset_in_n``
registered, so partition hop h leaves reset h cycles after the spine head.
The registered value is the partition's own synchronous reset. The valid
bits of the outward buses are cleared while ``reset_in_n`` is low, so that a
beat that arrives with the first high ``reset_in_n`` is passed on and taken.
The valid bits of the inward buses are cleared while the partition itself
is in reset.

The partition's own LLRs wait ``2 * (4 - h)`` cycles after the detector, so
that every vector reaches ``llr_data`` after the same latency. Results come
at least four cycles apart and wait at most six, so two holding registers
serve the delay (for the first two samples only in release 1.1, section Area recovery (release 1.1),
Equalizing delay with steady bits). While the memory test runs the partition leaves its LLR
slot empty. From ``lane_in_*`` to ``llr_out_*`` a vector takes:

=========  ===  =====  ==========================
Partition  Hop  Delay  lane_in to llr_out (cycles)
=========  ===  =====  ==========================
0, 7       4    0      DETECTOR_LATENCY + 6
1, 6       3    2      DETECTOR_LATENCY + 8
2, 5       2    4      DETECTOR_LATENCY + 10
3, 4       1    6      DETECTOR_LATENCY + 12
=========  ===  =====  ==========================

A beat on ``eq_data`` in cycle t reaches the lane register of hop h in
cycle ``t + 1 + h``. Its LLRs leave that partition in cycle
``t + 14 + DETECTOR_LATENCY - h`` and pass ``h - 1`` more partitions, so
they reach the spine head in cycle ``t + 13 + DETECTOR_LATENCY`` from every
hop. The output register of the head adds one cycle.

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
acknowledge bit already set is passed unchanged.

A valid word that follows a command word in the next cycle is that command's
data word, and every other valid word is a command word. An access whose data
word does not follow in the next cycle is not performed, although the
addressed node sets the acknowledge bit of its command word. A node writes
the register while the data word passes it, and a read takes the register's
value in that same cycle. The ring has no flow control, so a node must answer
every access in the word itself.

A node in reset drives ``valid`` low and performs no access whose command word
it samples in reset. It keeps its word position through the reset and also
drops the data word that follows a command word dropped in reset, so such an
access is lost whole. Neither of its words is performed or travels on as a
word of its own.

The ring reset is released through a two-stage synchronizer in the top and
reaches every node in the same cycle. Counting the rising edges of
``ring_clk`` from the first after ``ring_rst_n`` rises, partition 0 is still
in reset at edges 1 and 2, and an access whose command word it samples there
is lost. Every access whose command word it samples from edge 3 on is
performed. An edge that meets the release counts as the first, and the
synchronizer may then take the release only at the next edge, in which case
an access at edge 3 is lost as well.

Register maps are in the interface document.

Partition node
~~~~~~~~~~~~~~

The partition node (node number = partition) keeps its registers in the
``ring_clk`` domain, except the sticky status bits. These are set by ``clk``
pulses, live in ``clk`` and are read through two-stage synchronizers. A write
of 1 to a sticky bit crosses to ``clk`` as a toggle. A set wins over a clear
in the same ``clk`` cycle, and either shows in STATUS within five ``ring_clk``
cycles.

MEM_CMD starts an access of the coefficient memory at the row in MEM_ROW,
with the word in MEM_WDATA for a write. The ring side flips a request toggle,
which reaches ``clk`` through a synchronizer. The ``clk`` side makes the
access in the first cycle that no datapath read and no pending coefficient
write uses, and flips an acknowledge toggle, which returns through a
synchronizer. BUSY is read from the accepted MEM_CMD write until the
acknowledge is seen, at most eight ``ring_clk`` cycles while BIST is idle
(15 for a held write in release 1.1, section Area recovery (release 1.1), Ring writes to W rows).
While BIST owns the memories the access waits for the end of the run. While
BUSY is set, writes to MEM_ROW, MEM_WDATA and MEM_CMD are ignored, so the
``clk`` side takes them as static values. The word read is held in ``clk``,
which changes it only on a read, and reaches MEM_RDATA only after the
acknowledge has been seen.

MEM_RDATA holds the word of the last read. It reads 0 from the start of a
read until BUSY clears, and from an aborted read or ``ring_rst_n`` until the
next read completes. A read is aborted when it is refused or cut short by the
``clk`` reset. Writes, refused writes and cut writes leave MEM_RDATA.

Each side sees the other's reset through a synchronizer and returns to idle:

==============  ==========================================  ==========================================
Reset           Ring side                                   ``clk`` side
==============  ==========================================  ==========================================
``rst_n``       sees it within three ``ring_clk`` cycles,   drops the request and clears the
alone           ends a busy access with ABORTED set, and    acknowledge toggle and the sticky bits
                refuses MEM_CMD writes with ABORTED set
                until it sees the reset end
``ring_rst_n``  BUSY and ABORTED clear and MEM_RDATA        sees it within three ``clk`` cycles, drops
alone           reads 0. MEM_ROW, MEM_WDATA and the         the request and clears the acknowledge
                access direction keep their values and      toggle and the sticky bits
                take their defaults in the first
                ``ring_clk`` cycle after the reset
==============  ==========================================  ==========================================

An access cut short by either reset may or may not have been performed. The
macro writes a row in one cycle, and the row, data and direction words stay as
they are until the ``clk`` side has dropped the request, so a cut write leaves
the accessed row with its old or its new word, and no other row changes. The
ring reset keeps these words to the end of the reset because the ``clk`` side
may still issue an access from them until it sees the reset. The ring reset
clears the request toggle only from its second ``ring_clk`` cycle. By then the
``clk`` side, which sees the reset within three ``clk`` cycles (2.7 ns, less
than one ``ring_clk`` period), masks its request, so the cleared toggle is
never taken as a new request, even where its synchronizer resolves a cycle
late. Ring writes are ignored in every cycle of the reset, the first
included. The ring side
forces its request toggle to 0 while it sees the ``clk`` reset, and that value
must reach ``clk`` before the reset ends, so the partition's ``clk`` reset
must last at least four ``ring_clk`` and three ``clk`` cycles (23 ns). The
minimum length of ``rst_n`` covers this.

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
rst_n      clk       datapath, schedules, alignment, matrix pipeline, BIST
                     engines (not their fail flags). The window buffer
                     refills, and ring-side configuration is kept.
ring_rst_n ring_clk  ring nodes and configuration, back to defaults
trst_n     tck       TAP to Test-Logic-Reset, IR to IDCODE, BIST_CTRL
                     cleared, with no TCK edge needed
========== ========= ======================================================

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-stage reset synchronizers in the top. The synchronized core reset is
registered once in the spine head. That register resets the head, the matrix
pipeline and the ``clk`` side of the top node, and drives ``reset_in_n`` of
partitions 3 and 4, from where the reset travels outward with the input lane.
The synchronized ring reset reaches the top node and ``ring_reset_n`` of
every partition in the same cycle. Flip-flops elsewhere use synchronous reset
or none, because ASAP7 has no scan flip-flop with an asynchronous reset. The
TAP is reset directly by ``trst_n``, as described in section TAP.

A handshake between two domains returns to idle at both ends when either
domain is reset alone, because each side sees the other's reset through a
synchronizer. The ``clk`` side loads every quasi-static configuration
register when its own reset ends, and loads the defaults when it sees the
synchronized ring reset.

Crossings in the top
~~~~~~~~~~~~~~~~~~~~

================  ==========  ==========  ==========================================
Signal            From        To          Scheme
================  ==========  ==========  ==========================================
LOADING           ring_clk    clk         quasi-static word behind a synchronized
                                          toggle
ring reset        ring_clk    clk         two-stage synchronizer
ALIGNED           clk         ring_clk    two-stage synchronizer
MATRIX_OVERRUN    clk         ring_clk    toggle through a two-stage synchronizer
``bist_run``      tck         clk         two-stage synchronizer in each BIST engine
``bist_done``     clk         tck         two-stage synchronizer in the TAP
``bist_fail``     clk         tck         held flags, taken only behind the
                                          synchronized done
================  ==========  ==========  ==========================================

Every write of LOADING flips a toggle on the ring side. The ``clk`` side
takes the ring-side word when it sees the synchronized toggle change and in
every cycle of its own reset, and loads 96 while it sees the synchronized ring
reset. A word taken on a toggle change has been stable for at least two
``clk`` cycles. A write that meets the end of the ``clk`` reset may be taken
half-written there, and is taken again when its toggle is seen, at most four
``clk`` cycles after the write. No window sum reaches the matrix pipeline that
early after a reset.

Every overrun pulse of the matrix pipeline flips a toggle on the ``clk``
side, and the ring side sets MATRIX_OVERRUN when its synchronized copy
changes. Only the synchronized ring reset clears this toggle. Clearing it on
``rst_n`` would show a new overrun on the ring side. While the ring side is in
reset it follows the toggle without setting the bit.

A reset of one domain alone acts on the top node as follows:

==============  ==========================================  ==========================================
Reset           Ring side                                   ``clk`` side
==============  ==========================================  ==========================================
``rst_n``       ALIGNED reads 0 until the head aligns       loading takes the ring-side word in every
alone           again, LOADING and MATRIX_OVERRUN are kept  cycle of the reset, so it is current in
                                                            the first cycle after; the overrun toggle
                                                            is kept
``ring_rst_n``  LOADING returns to 96 and MATRIX_OVERRUN    loading is 96 within four ``clk`` cycles
alone           to 0                                        of ``ring_rst_n`` falling, and the overrun
                                                            toggle is cleared
==============  ==========================================  ==========================================

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

=========== ======= ============================================================
Reset       Minimum Reason
=========== ======= ============================================================
rst_n       120 ns  a pipeline flush of at most 64 clk cycles (57 ns) in every
                    partition, which the synchronizer, the head register and the
                    hops delay but do not shorten, and four ring_clk and three
                    clk cycles (23 ns) for a partition node's ring side to see
                    the reset and return to idle. 120 ns is about twice the
                    longer of the two.
ring_rst_n  40 ns   three ring_clk cycles for the synchronizer and the ring
                    stages, eight clk cycles for the clk side to see it, and
                    four clk and three ring_clk cycles (19 ns) for the top
                    node's ring side to follow the cleared overrun toggle
trst_n      20 ns   one TCK period, although the reset itself is asynchronous
=========== ======= ============================================================

No port accepts a transfer while the logic behind it is in reset.

Modes
~~~~~

All three clocks are defined in every mode. The partition has no ``tck``.

=========  ====================================  ================================
Mode       Case analysis                         Clocks
=========  ====================================  ================================
func       test_mode=0, scan_en=0, BIST idle     clk 888.9 ps, ring_clk 5 ns,
                                                 tck 20 ns, asynchronous
shift      test_mode=1, scan_en=1                clk and ring_clk 10 ns,
                                                 related, tck 20 ns
capture    test_mode=1, scan_en=0                as func
bist       test_mode=0, scan_en=0, BIST owns     as func
           the memories
tap        test_mode=0, scan_en=0, TAP active,   as func
           BIST idle
=========  ====================================  ================================

Test
----

Scan
~~~~

Every flip-flop is on a scan chain except the TAP's, both stages of the top's
two reset synchronizers, which have an asynchronous reset that no ASAP7 scan
flip-flop offers, and the first stages of the other reset synchronizers. Each partition has eight chains, balanced
within 2% and ordered by placement, each ending on a lockup latch on the
partition's own tree. Cluster chain i runs from ``scan_in[i]`` through chain
i of partitions 0 to 3, the top's own share, then partitions 7, 6, 5 and 4,
and back to ``scan_out[i]`` on the west edge, with a lockup latch wherever it
changes clock tree. The chains end in P4, beside the center, so that the
return to the west edge crosses half the stripe. ``test_mode`` bypasses the reset synchronizers so that resets are
controllable from their ports. The port's path into each bypass passes an AND
gate with ``test_mode`` of its own, so that ``test_mode`` held low cuts it in
timing and crossing analysis. These gates are not free of hazards for a
change of ``test_mode``, so ``test_mode`` may change only while ``rst_n`` and
``ring_rst_n`` are both asserted, and the testbench follows that rule.

Memory BIST
~~~~~~~~~~~

Each partition's BIST engine runs March C- on its ten macros at core speed:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

with all-zero and all-one words. It compares each macro's own read data and
keeps one fail flag per macro. Release 1.1 compares a word by its AND or OR
(section Area recovery (release 1.1), Memory test compare). ``bist_run`` comes
from BIST_CTRL in the TAP and crosses into ``clk`` through a synchronizer. A
rising ``bist_run`` clears the fail flags and starts the run. ``bist_done``
rises at the end and stays high until ``bist_run`` falls or ``rst_n`` is
asserted. The fail flags are kept through ``rst_n`` and cleared only when a
new run starts. While ``bist_run`` is high the partition takes no vector and
sends no LLR. March C- overwrites coefficients and priors, so ``rst_n`` and a
prior reload follow a run.

Fail flag order in ``bist_fail[9:0]``: 0 to 4 covariance macros, 5 to 8
window-buffer banks 0 to 3, 9 coefficient memory.

The engine runs all ten macros in parallel with one operation per cycle on a
common address. An element takes one or two operations for each of 256
addresses, so a run is 2,560 operation cycles. The 64-word macros take part
at addresses 0 to 63 of every element and are idle at the others. Each
macro's read data is compared with the expected word in the cycle after the
read, and a mismatch sets the macro's flag at the next edge. ``bist_done``
rises 2,566 ``clk`` cycles (2.28 us) after ``bist_run``, give or take one
cycle of synchronizer phase.

``bist_mode``, the synchronized ``bist_run``, switches the wrapper muxes to
the engine and holds the partition's input and LLR slot whatever the state of
``rst_n``. If ``bist_run`` falls during a run, the run stops and the memories
return to the datapath one cycle after the synchronizer shows it. An ``rst_n``
during a run stops it, and the engine then waits for ``bist_run`` to fall and
rise again. A coefficient packet that arrives during a run is lost, and a ring
memory access waits for the end of the run. The fail flags have no reset, so
they are unknown after power-up until the first run, which is why BIST_STATUS
reads them only after done.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register,
sitting as one device on the chip's TDI-TDO chain. The instruction register
captures 0101. TDO and ``tdo_en`` change on the falling edge of TCK.
``tdo_en`` is high in Shift-IR and Shift-DR, and TDO is 0 in every other
state.

===========  =====  ======  ===================================================
Register     Code   Length  Content
===========  =====  ======  ===================================================
BYPASS       1111   1       captures 0; every code not listed selects it
IDCODE       0001   32      version [31:28] = 1, part [27:12] = 0x5D31,
                            manufacturer [11:1] = ``idcode_manufacturer``,
                            [0] = 1
BIST_CTRL    1000   1       bit 0: run; captures the current value, updates on
                            Update-DR
BIST_STATUS  1001   88      [7:0] done of partitions 0 to 7, [87:8] fail flags,
                            partition p's flag f at bit 8 + 10 p + f; a
                            partition's flags read as 0 until its done is seen
===========  =====  ======  ===================================================

Test-Logic-Reset, reached by ``trst_n`` or by five TCK edges with TMS high,
selects IDCODE and clears BIST_CTRL, so ``bist_run`` falls and a BIST run in
progress stops. BIST_CTRL drives ``bist_run`` to every partition.

Reset and release
^^^^^^^^^^^^^^^^^

The state register, the instruction register, BIST_CTRL, TDO and ``tdo_en``
are flip-flops that ``trst_n`` resets asynchronously and directly. A
``trst_n`` pulse with TCK stopped at either level therefore puts the TAP in
Test-Logic-Reset, selects IDCODE, clears ``bist_run`` and drops ``tdo_en``.
No flip-flop of the TAP is on a scan chain.

``trst_n`` has no release synchronizer. IEEE 1149.1 requires TMS to be high
while ``trst_n`` rises, and Test-Logic-Reset holds while TMS is high, so the
release cannot race a state change. After ``trst_n`` rises, TMS = 0, 1, 0, 0
on the next four rising edges of TCK reaches Run-Test/Idle, Select-DR-Scan,
Capture-DR and Shift-DR, as on every other device on the chain.

BIST status
^^^^^^^^^^^

``bist_done`` of each partition passes a two-stage synchronizer on TCK, so a
done bit is captured as 1 from the third rising edge of TCK after
``bist_done`` rises. A partition's ten fail flags are captured only while its
synchronized done is 1, and read as 0 otherwise. A macro has passed when its
partition's done bit is 1 and its flag is 0.

The flags are held while done is high. The engine sets them during the run,
before done rises, and clears them only when a new run starts. It keeps them
through ``rst_n``, and after an ``rst_n`` it starts a new run only when
``bist_run`` falls and rises again. The two edges are at least five TCK
periods apart, and the synchronized done falls within three TCK periods of
``bist_run`` falling. A capture during or after an ``rst_n``, or after a new
run is started, therefore shows each partition either with done 1 and the
flags of its last complete run, or with done 0 and no flags. It never shows a
failed macro as passed, and ``rst_n`` sets no bound on when the status may be
read.

Floorplan and budgets
---------------------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is laid out in its own frame with the inner edge, which faces
the spine head, on the east and the outer edge on the west. Partitions 4 to
7 are placed mirrored about the y axis, so one layout serves both halves of
the stripe. The die is 158.76 x 211.68 um and the core 156.60 x 209.52 um
(2,900 sites by 776 rows), with a margin of 1.08 um on every side.

The data flow sets the arrangement. The spine buses enter and leave on the
east and west edges in the middle of the core and cross it in a logic band.
The covariance banks and the coefficient memory form a row along the north
edge, and the window-buffer banks a row along the south edge, so that both
rows face the band. Every signal pin of these memories lies on M4 at one
vertical edge of the macro. Each macro is therefore placed R0 or MY, and the
macros stand in MY and R0 pairs whose pin edges face a shared pin channel of
9.99 um (185 sites). Pairs stand back to back. The channels open into the
band and hold the buffers that repair puts on the memory pins.

==================================  =================  ============  ======  ===============
Instance                            Master             Size (um)     Orient  Lower left (um)
==================================  =================  ============  ======  ===============
``u_covariance.u_bank[0].u_macro``  fakeregfile_64x64  8.36 x 28.0   MY      52.65, 182.59
``u_covariance.u_bank[1].u_macro``  fakeregfile_64x64  8.36 x 28.0   R0      71.00, 182.59
``u_covariance.u_bank[2].u_macro``  fakeregfile_64x64  8.36 x 28.0   MY      79.36, 182.59
``u_covariance.u_bank[3].u_macro``  fakeregfile_64x64  8.36 x 28.0   R0      97.71, 182.59
``u_covariance.u_bank[4].u_macro``  fakeregfile_64x64  8.36 x 28.0   MY      106.07, 182.59
``u_coefficient.u_sram.u_macro``    fakeram7_64x256    33.25 x 46.8  R0      124.42, 163.78
``u_window.u_bank[0].u_macro``      fakeram_256x64     16.72 x 42.0  MY      35.96, 1.10
``u_window.u_bank[1].u_macro``      fakeram_256x64     16.72 x 42.0  R0      62.67, 1.10
``u_window.u_bank[2].u_macro``      fakeram_256x64     16.72 x 42.0  MY      79.39, 1.10
``u_window.u_bank[3].u_macro``      fakeram_256x64     16.72 x 42.0  R0      106.10, 1.10
==================================  =================  ============  ======  ===============

Every macro's origin lies on the M4 track pitch of 0.048 um, so that its
pins fall on M4 tracks. The north row is flush with the east edge of the
core, so that the coefficient bus reaches the coefficient memory from the
inner edge, and it leaves 51.57 um of rows at the west end. The south row is
centred and leaves 34.88 um at each end. No row piece beside a macro is
narrower than the pin channel, and every row piece carries its own taps.
Each macro has a keep-out of 2 um on every side, in which no row is placed.
A soft placement blockage covers each pin channel and 4 um of the band in
front of its mouth, so that global placement leaves the mouth to the memory
routes and only repair buffers go there.

The flow finds the macros by master name and instance pattern and orders
each kind by its bank index. It stops when it finds a different number of
macros of a kind than listed above.

Core size
~~~~~~~~~

The utilization counts cells, taps and macros over the core, and must not
exceed 52% on the routed partition. The first routed partition, whose core
had been sized from the first estimate of 24,000 cells, showed the real
growth. Synthesis gives about 56,100 cells in 8,620 um2, and taps, scan
replacement, the clock tree, repair and hold buffers add 32% to that area
(run record: partition third pass). The spare cells add 100.6 um2
(section Spare cells).

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
Macros (5 x 234.1, 4 x 702.2, 1 x 1,556.1)  5,535
Cells after synthesis                       8,621
Cells and taps after routing, spares too    11,490
Cells, taps and macros after routing        17,025
Core needed at 52%                          32,741
Core, 156.60 x 209.52 um                    32,811
==========================================  ==========

The routed partition fills 51.9% of its core, which leaves about 0.1% for
cells that the ECO stage adds (run record: closure pass). The height and
width are set together with the cluster outline, whose 6:1 ratio fixes the
partition's aspect (section Cluster floorplan, grid and drop).

Pins
~~~~

============  ======  ========  ========================================================
Edge          Layers  Place     Ports
============  ======  ========  ========================================================
east (inner)  M4, M6  band      ``lane_in_*``, ``reset_in_n``, ``llr_out_*``,
                                ``sum_out_*``, ``coef_in_*``
west (outer)  M4, M6  band      ``lane_out_*``, ``reset_out_n``, ``llr_in_*``,
                                ``sum_in_*``, ``coef_out_*``
north         M5      middle    ``ring_clk``, ``clk``
north         M5      eighth i  ``scan_in[i]`` 1 um inside its west end, ``scan_out[i]``
                                1 um inside its east end
north         M5      eighth 0  ``ring_reset_n``, ``ring_in_*``, ``ring_out_*``
north         M5      eighth 1  ``test_mode``, ``scan_en``, ``bist_run``, ``bist_done``,
                                ``bist_fail[9:0]``, ``partition_id[2:0]``
============  ======  ========  ========================================================

On the east and west edges the 360 spine pins of each edge alternate
between M4 and M6 at a step of 0.192 um, from y = 92.84 um up to 2 um below
the coefficient memory (y = 161.78 um). From the bottom they carry the LLR
bus, the input lane, the reset, the sum bus and the coefficient bus, each
bus valid first, then start, tag and data by bit. Every inner pin stands at
the same height and on the same layer as its outer partner (``lane_in_data[i]``
and ``lane_out_data[i]``, ``llr_out_*`` and ``llr_in_*`` and so on), so that
neighbouring partitions abut across the 4 um channel with straight wires.
The clock pins stand at the middle of the north edge, where the top's tree
arrives along the north channel. The north edge is divided into eighths of
the core width, counted from the west, one for each scan chain, and every
chain starts and ends at the top of its own eighth, next to its ports.

Power grid
~~~~~~~~~~

VDD and VSS rails on M1 and M2 (0.018 um) follow every row. Straps on M5
(0.12 um, VDD and VSS 0.072 um apart, a pair every 1.08 um) run north to
south over the core, and straps on M6 (0.288 um, a pair every 2.16 um) run
east to west. The M6 straps are the partition's supply pins, on which the
top lands its M7 straps. Over each memory a grid of its own continues the M5
straps at the same pitch and meets the memory's M4 supply bars. That grid
keeps 1 um around the memory, inside the 2 um keep-out of the rows, so that
the core straps still reach the last rail beside it.
The partition routes signals and supplies on M1 to M6 only.

The partition's share of the static drop is 0.4% of 0.7 V, 2.8 mV at the
typical corner. Fed at the M6 pins, a standard cell's current runs at most
0.54 um along a rail of M1 and M2 in parallel (28 ohm/um) to a via stack and
up to M6 within 1.08 um of M5, so the rows drop well under 1 mV. The
memories set the figure. A covariance bank draws about 6 mW by its Liberty
view and the specification's estimate together, into an 8.36 um wide macro,
so its current needs the dense M5 and the M6 pitch of 2.16 um to reach its
supply bars through enough vias.

Scan
~~~~

After the floorplan, every flip-flop that has a scan twin is replaced by it
(DFFHQN by SDFH, DFFLQN by SDFL, same drive), except the first stages of the
reset synchronizers in the partition registers. The scan enable reaches
every scan flip-flop and the test enable of every clock gate, so that gated
clocks run while the chains shift. The chains are stitched after global
placement:

- The flip-flops are grouped by clock domain (root clock and edge). The
  largest domain, the rising edge of ``clk``, runs through all eight chains.
  The other domains go as one block into the middle of the chain that lies
  nearest them, so that every chain starts and ends on the tree of ``clk``.
- A flip-flop whose only load is the data pin of another scan flip-flop of
  its domain is followed by that flip-flop. Shift then reuses the functional
  wire, and a synchronizer stage drives nothing but its next stage.
- The largest domain is cut into eight vertical strips of equal count, and
  each strip is run down its western half and up its eastern half, so that
  a chain starts and ends near the north edge. Each other domain is ordered
  as one such strip.
- The sequence is cut into eight chains of equal length, between linked
  flip-flops, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
- A lockup latch (DLLx1, clocked by the flip-flop before it) stands
  wherever a chain changes clock domain and at the end of every chain, where
  it drives ``scan_out[i]`` from beside the pin.

Chain lengths must lie within 2% of each other. A buffer tree on the scan
enable keeps every net at a fanout of 24 or less.

Clock tree
~~~~~~~~~~

Each clock has one tree from its pin at the middle of the north edge. The
tree is built of BUFx4, BUFx8 and BUFx12f cells and estimated on M5 and M6,
where its wires run. The memories' clock pins are taken off the tree while
it is built and then joined to the nearest leaf of the register tree of
their clock, because a tree of their own would clock them well apart from
the flip-flops that feed them and cost hold buffers on every memory input.
Hold is repaired in the layout's functional timing and in shift, where
``clk`` and ``ring_clk`` are related and their crossings, from the ring
registers into the coefficient memory above all, have hold checks. Both
modes are repaired at the slow and the fast corner.

Port budgets
~~~~~~~~~~~~

Every spine bus is registered once in each partition, so a hop between
neighbours runs from a flip-flop through its own partition to the pin,
across the 4 um channel and into a flip-flop of the next. With a period T,
a setup uncertainty U of 27 ps and 10 ps for the channel wire and the pin
loads, each partition gets half of what is left, B = (T - U - 10) / 2, and
the rest of the hop stands outside as the port delay:

================================  ======================  ===========  ========
Ports                             Delay outside (max)     At 888.9 ps  Shift
================================  ======================  ===========  ========
spine inputs and outputs          (T - U + 10) / 2        436 ps       4,992 ps
``ring_reset_n``, ``ring_in_*``,  40% of the ring period  2,000 ps     4,000 ps
``ring_out_*``
``test_mode``, ``scan_en``        40% of T                356 ps       4,000 ps
``scan_out[i]``                   T / 4                   222 ps       2,500 ps
``scan_in[i]``                    T - U + 10 - T / 4      650 ps       7,483 ps
================================  ======================  ===========  ========

The minimum delay outside is 0 on every port, so each partition keeps its
own ports safe for hold. A chain leaves the partition on a latch that opens
at the falling edge, so ``scan_out`` keeps three quarters of the period
inside and the next partition's ``scan_in`` gets the rest of the hop. Port
delays count from the mean clock arrival at the partition's registers. The
chains end in P4, whose return to the west edge takes about 550 ps, so the
partition's own ``scan_out`` budget is far looser than that return needs.
The top's sign-off, with the partition's timing view, and the flat timing
hold the chain end there.
Every input is driven by a BUFx4_ASAP7_75t_R and every output sees 10 fF.

``bist_run`` (from the TAP on tck) and ``partition_id`` (a strap) are
asynchronous inputs, and ``bist_done`` and ``bist_fail`` are read on tck.
Each is bounded by one core period from or to its port, with no hold check.
Between ``clk`` and ``ring_clk`` every path is bounded by one core period,
without clock latency and with no hold check, in every mode but shift, where
the two clocks are related. ``ring_reset_n`` also reaches a synchronizer on
``clk``, and its bound adds the port's 40% of the ring period.

All modes time the functional and the memory test paths alike, because the
selection of the memory test is a register inside the partition and not a
port that case analysis could hold.

Cluster floorplan, grid and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster is a stripe of 1,348.11 x 223.56 um (6.03 to 1) with the eight
partitions in one row, 2 um above the south edge. The core spans the die's
width and stands one row (0.27 um) inside its north and south edges, so that
the rails and the grid's straps on the core's edge stay inside the outline.
P0 to P3 stand west of the center region in R0, and P4 to P7 east of it,
mirrored about the y axis (MY), so that every partition's inner edge faces the
center and one set of pins serves both halves. The outline follows from the
partition's outline (158.76 x 211.68 um), which the floorplan script reads
from its abstract. The abstract and the partition's Liberty views (one for
each corner, each written in a session of its own and without the ports'
driving cell) come from the routed partition database with its extracted
wires.

===========================================  =====================
Across the stripe                            Width, um
===========================================  =====================
West and east margins                        2 x 5.0
Partitions                                   8 x 158.76
Channels between neighboring partitions      6 x 4.0
Center gap (40 um of rows, 2 um each side)   44.0
Total, on the 0.054 um site grid             1,348.11
===========================================  =====================

The height is 2.0 um below the partitions, 211.68 um of partition and a north
channel of 9.88 um, 223.56 um in all (828 rows, of which the core holds
826). Rows stop 2 um short of every partition, so the 4 um channels hold
wires only. The top's logic is placed in the center region (40 x 223.02 um of
rows). Soft placement blockages over the
north channel on either side of the center gap keep it there, because the
matrix pipeline's local wires had filled the channel's horizontal tracks where
it meets the center. The north channel holds the buffers of the long nets and
carries the ring, scan, BIST and strap nets and the clock from the root at
the middle of the north edge to each partition's clock pin. Taps stand every
25 um along the rows.

The center region is sized from the top's synthesis, which gave 20,762 cells
and 3,122 um2. Scan flip-flops add 300 um2 (0.073 um2 for each of the 4,107
flip-flops), and repair and the clock tree about 20% more, so the top's cells
come to about 4,100 um2. The center's 40 x 223.02 um of rows (8,921 um2) hold
them at 46%. The routed top has 28,179 cells, which take 4,177 um2. Of
these, 801 are clock buffers, 2,191 are hold buffers and 336 are spare cells
(run record: release 1.0).

The top's 4,107 scan flip-flops form eight runs of 513 or 514 between chain
i of P3 and chain i of P7. The domains are taken smallest first, so that
every run ends in the domain of ``clk``, and the runs are cut between
flip-flops that share a wire in shift. A synchronizer's first stage reaches
its second stage through an inverter and is moved off the end of a run or a
domain, so that no lockup latch loads it. A lockup latch closes each run and
stands wherever a run changes clock. The eight cluster chains hold 14,010 to
14,065 flip-flops (0.39% apart). A chain runs from the top's share to P7 at
the east end, back through P6 and P5, and leaves P4 beside the center for
``scan_out`` on the west edge. Ending the chains in P7 instead made the
return cross the whole stripe, about 720 ps of buffered wire at the slow
corner, and missed the shift budget by 8 ps in the flat timing (run record:
cluster second pass). Chain data passes the
scan ports only while the chains shift, so in the at-speed modes the scan
ports, the partitions' ``scan_in`` pins and the hops out of their
``scan_out`` pins are bounded by the shift period (10 ns) and keep their hold
checks. The shift mode holds the ports to their 40% budget, which leaves the
return 973 ps after the falling edge that opens P4's lockup latch, so every
layout step times the shift mode beside the layout mode. For the same reason,
the layout bounds ``scan_en`` by the shift period.

=====  ==========================  ===================================  =======
Edge   Place                       Ports                                Layer
=====  ==========================  ===================================  =======
north  middle of the center gap    clk, and rst_n 0.96 um east of it    M5
north  over the center gap         eq_valid, eq_data                    M5
south  under the center gap        llr_valid, llr_data, llr_tag         M5
west   level with the north        ring_*, tck, tms, tdi, tdo, tdo_en,  M4, M6
       channel                     trst_n, idcode_manufacturer,
                                   test_mode, scan_en, scan_in,
                                   scan_out
=====  ==========================  ===================================  =======

Every port has a buffer of its own. Each clock has one tree from its pin,
built of BUFx4, BUFx8 and BUFx12f cells and estimated on M5 and M6. The
partitions' clock pins are sinks of the top's tree with the insertion delay
that their timing views give, so the tree reaches a partition pin about
250 ps before the top's own registers, which see about 750 ps of latency at
the slow corner. Hold is repaired in the layout mode
and in shift at the slow and the fast corner. The ring clock's pin is on the
west edge, so its tree reaches the partitions about 260 ps after the core
clock's at the fast corner. In shift every scan flip-flop takes its scan
input, so hold between the two clocks is checked there on the chains only,
and the flat timing across both levels meets it (run record: cluster first
pass).

Signals and clocks of the top are routed on M2 to M7. M8 and M9 carry only
the supplies. The partitions are closed on M1 to M6, and M7 over them holds
the straps of their own grid, so the top routes no signal over a partition
and runs its horizontal wires in the north channel.

======  ==========  ===================================  =======================
Layer   Direction   Straps                               Where
======  ==========  ===================================  =======================
M1, M2  horizontal  0.018 um rails                       the top's rows
M5      vertical    0.12 um, a VDD and VSS pair every    the top's rows
                    2.16 um
M6      horizontal  0.288 um, a pair every 4.32 um       the top's rows; over a
                                                         partition its own M6
                                                         straps are the pins
M7      vertical    0.544 um, a pair every 5.4 um        the top's rows and the
                                                         north channel
M7      vertical    0.544 um, a pair every 1.8 um,       over each partition and
                    three to the pitch above and in      2 um around it, so no
                    line with it                         full-height M7 strap
                                                         stands in a channel
M8      horizontal  2 um, the rails alternating every    the whole cluster, and
                    5 um                                 a 0.5 um VDD strap at
                                                         y = 216.84 um in the
                                                         north channel
M9      vertical    as M8                                the whole cluster
======  ==========  ===================================  =======================

The top's M5 and M6 straps stop 2 um short of every partition, so that they
stand clear of the wires into the partitions' side pins in the channels.

The bumps stand on the chip's 50 um grid with 16 um pads. Their columns are at
x = 24.055 + 50 i um (i = 0 to 26) and their rows at y = 36.78 + 50 j um
(j = 0 to 3), centered on the die in x and 25 um off its center in y. VDD has
the sites where i + j is even and VSS the others, 54 pads each, so that pads
of one rail are 70.7 um apart. The M8 and M9 straps repeat every 10 um and
stand half a step off the bump sites, so that two straps of the pad's own
rail lie under each pad on each layer, 2.5 um before and 7.5 um after the
pad's center line for VDD and 7.5 um before and 2.5 um after it for VSS.
Sign-off feeds each rail at the four crossings of those straps under each of
its pads.
The floorplan writes these 432 points, ``make cluster-power-sources`` copies
them into the sign-off configuration, and ``make cluster-early`` fails when
the two differ. The chip must place the cluster so that its bumps meet these
sites, in orientation R0 or MY and at an x pitch that is a multiple of 50 um.
Mirrored about the x axis (MX or R180), the rows change places and every
site would take the other rail.

The top's share of the static drop is 2.0% of the supply on each rail at the
workload's power, and the partition's is 0.4%. The floorplan's estimate
(``make cluster-drop-estimate``) solves the top's grid with a stand-in of
each partition at 1.25 times the routed levels' workload power (108.9 mW a
partition, 11.9 mW for the top) and gives 1.13% on VDD and 1.28% on VSS at
the partitions' pins and at most 1.23% in the top's rows. The estimate takes each partition's current over all
of its pins, whereas the sign-off's solver feeds each of a partition's M6
straps at its middle, where the drop is highest, so the estimate serves only
to compare grids.

At the workload's power of 722 mW for the cluster and 89.1 mW a partition,
the sign-off's ir check finds 1.74% on VDD and 1.74% on VSS in
the top, worst at the middle of P6 and P1, and 0.27% and 0.29% in the
partition (run record: release 1.0). The grid
of the first pass, with bands of three 1.6 um pairs on M8 and M9 under the
bump rows and columns and M7 at a pair every 5.4 um over the partitions,
gave 2.83% and 2.85% in the top.

The limit of 3% per rail applies in two modes, at 1.25 times functional power
and at 1.25 times shift power, with the drops of both levels added in each
mode (``make ir-125``). Each level's drop is solved once for each mode, and
the check fails if either mode exceeds the limit on either rail. Functional
power takes the workload activity that each level's sign-off writes from the
workload bench, which must cover at least 95% of the level's pins and inputs.
Shift power is taken at the shift period of 10 ns on ``clk`` and
``ring_clk`` with random fill, in which half of the chain bits change in each
shift cycle (``SHIFT_ACTIVITY`` = 0.5). The analysis applies it as follows.

==============================  ==============================================
Object                          Activity in shift
==============================  ==============================================
Flip-flop, lockup latch and     0.5 transitions a cycle of ``clk``
macro outputs
Inputs other than the clocks    0.5 transitions a cycle of ``clk``, including
                                ``scan_en`` and ``test_mode``
Clock trees                     two transitions every period of their clock
                                (``tck`` at 20 ns in the top) up to the
                                clock gates
Clock gate outputs              propagated from the gate's enable
Combinational logic             propagated from the above
Memories                        Liberty power with the clock at 10 ns, plus
                                the full functional estimate
Partitions, in the top          the partition's own shift power
==============================  ==============================================

The activity does not follow case analysis, so ``scan_en`` and
``test_mode`` toggle although the mode holds them at 1. The gated clock
branches then switch less often than a running clock, 0.75 to 1.25
transitions a cycle on the gates sampled against 2. Holding both ports and
running every gated branch at the full clock changed the partition's shift
power by less than 2% (run record: release run), so the figures below stand.
Each level's power log and the check's report state the activity of each
mode as it was applied.

The check gives these figures on the layouts of release 1.0 (run record:
release 1.0). Functional power is 89.29 mW a partition and 723.86 mW for the
cluster, shift power 38.93 mW and 317.07 mW, and each drop is solved at 1.25
times that power. The top's worst node lies at a partition's pins in both
modes.

=====  ====  =========  ===========================  ==============
Mode   Rail  Partition  Top at the partitions' pins  Sum (limit 3%)
=====  ====  =========  ===========================  ==============
func   VDD   0.298%     1.053%                       1.351%
func   VSS   0.278%     1.190%                       1.468%
shift  VDD   0.218%     0.459%                       0.677%
shift  VSS   0.250%     0.519%                       0.769%
=====  ====  =========  ===========================  ==============

The check's solver, like the estimate's, takes each partition's current over
all of its pins. The sign-off's figures above, taken 1.25 times and with the
partition's own drop added, give 2.51% and 2.54% at functional power, also
within the limit. Each memory counts with its Liberty view's power plus the
specification's estimate (2.0 mW per 256x64, 1.2 mW per 64x64 and 2.5 mW per
64x256), as the sign-off's power check counts it, in both modes.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes after release. They take
1% of the logic area that placement finds after its first repair, about 0.9%
of the routed cell area, in groups of 16 cells. A group stands in one row and
holds these cells, all of regular threshold:

========================  =====  ===========================================
Cell                      Count  Use
========================  =====  ===========================================
INVx2, INVx4              2, 1   inversion, a strong inverter for a long wire
NAND2x1, NOR2x1           2, 2   two-input gates
AOI21x1, OAI21x1          1, 1   and-or and or-and gates
AOI22x1, OAI22x1          1, 1   two-way multiplexing
BUFx4                     2      buffering, hold delay
SDFHx1                    1      a register, with its own scan input
TIELOx1                   2      the group's constant 0
========================  =====  ===========================================

A group takes 1.735 um2. Every input is tied to one of the group's two tie
cells, no more than 16 to either, and every output is left open. The
flip-flop's clock pin is on ``clk``, so that the clock tree reaches it and
the timer sees a clocked register whose data is a constant. All spare cells
but the flip-flop are marked dont_touch, which the tree builder does not
accept on a register it must connect. The names follow
``spare_G_KIND_N`` (``spare_12_nand_0``), with ``spare_G_tie_0`` and
``_1`` and the nets ``spare_G_low_0`` and ``_1``, so that an ECO script finds
the spares with ``get_cells spare_*`` and a group by its number. The spare
flip-flops are on no chain, and the layout checks count every other scan
flip-flop on exactly one.

The groups follow the logic. Placement reads the placed logic cells in bands
across the core, about as tall as the spacing that the count of groups gives,
sorts them by band and then by x, and puts group n at the place of the cell
at the middle of the n-th equal share of that list. The groups are then
legalized with the rest of the design. The flow writes their places to
``spares.tsv`` beside the database.

=========  ======  =====  ===========  ======================================
Level      Groups  Cells  Area (um2)   Where
=========  ======  =====  ===========  ======================================
Partition  58      928    100.6        over the logic between the memory rows
Top        21      336    36.4         in the center region
=========  ======  =====  ===========  ======================================

With the spares the partition's utilization is 51.9%, and the ECO stage may
add about 0.1% before the 52% limit.

ECO stage
~~~~~~~~~

A stage between routing and GDS (``make partition-eco``,
``make cluster-eco``) reads the routed database and the parasitics that the
routing stage extracted, and times every sign-off mode (func, shift, capture,
bist and tap) at the slow and the fast corner. Its extraction reads the
setup of the worst end 4.3 ps better than the sign-off's in the partition
and 9.6 ps worse in the top, and the hold of the worst ends 4.2 ps worse in
the partition and 2.8 to 4.7 ps better in the top, on the layouts of the
release run. The stage therefore aims at 10 ps of setup and 5 ps of hold. If
every scene meets these margins and no slew, capacitance or fanout limit is
broken, it copies the routed database, netlist, DEF and parasitics to the
final ones unchanged and says so in its log. Otherwise it removes the
fillers, repairs limits, setup and then hold by sizing and buffering on the
extracted wires, places the changed cells, updates the global routes, fills
again, routes the changed nets in detail and checks antennas, then writes the
final database, netlist and DEF, extracts again and times every scene once
more. Both reports list, for each scene, the worst setup and hold slack, the
worst setup slack between registers and the limit violations, and at the
slow corner the worst path within each main unit (the search, whitener,
covariance accumulator and spine of the partition, the matrix pipeline,
spine head, spine hops and TAP of the top).

Verification
------------

The cluster is verified at its ports by a self-checking testbench
(``tb/demapper_cluster_tb.sv``) against a reference model of the whole
cluster. The model (``model/cluster.py``) is written in integers and holds
the rotation and alignment, the slots and tags, the residual, the window sums
with their close offsets, the window buffer delay, the output rule and the
LLR word. It takes the matrix arithmetic from ``model/matrix.py`` and the
whitener, search and LLR former from ``model/search.py``, with
``CANDIDATES`` = 2. The testbench reads its stimulus and expected outputs
from ``tests/cases``, which ``model/gen_cases.py`` writes.

Test cases
~~~~~~~~~~

The shaped stream draws each level of each carrier from
``P(a) ~ exp(-s a^2)``, with s between 0.01 and 0.07 for each carrier of
each pair, and adds noise mixed by a lower-triangular complex matrix of its
own for every pair, so the four samples of a vector are correlated. The
mixing matrix has diagonal entries of 6 to 12 and off-diagonal parts of up
to 5, in 8-bit units. The priors are ``round(-16 ln P)``, at most 255. The
noiseless stream has every sample on a grid level, so every residual and
every window sum is zero.

The low-SNR stream is drawn like the shaped stream, with s between 0 and 0.02
and a mixing matrix with diagonal entries of 12 to 20 and off-diagonal parts
of up to 6. Its priors are therefore nearly flat. Most of its noise exceeds
the residual's range of -16..15 and wraps, so the window sums underestimate
the noise and the search works at a lower SNR than the whitening assumes.
Its LLRs are generated at LOADING 12000. It is drawn after the other cases,
so adding it left their files unchanged.

Each stream is 9,216 beats long, three windows of every pair, and is sent
again from its start when it ends. Window j and window j + 3 then hold the
same vectors, so the LLRs from beat 7168 on repeat with the same period and
one period of them is stored.

================================  ================================================
File                              Content
================================  ================================================
``shaped_stream.hex``             ``eq_data`` of beats 0 to 9215 after the
                                  alignment, tags from the slots
``shaped_llr_loading96.hex``      ``{llr_tag, llr_data}`` of beats 7168 to 16383
                                  at LOADING 96
``shaped_llr_loading3000.hex``    the same at LOADING 3000
``shaped_coefficients.hex``       W row of every pair and of windows 1 to 3, at
                                  LOADING 96 and 3000
``noiseless_stream.hex``          the noiseless stream
``noiseless_llr_loading96.hex``   its LLRs at LOADING 96
``priors.hex``                    prior rows of the 64 pairs
``low_snr_stream.hex``            the low-SNR stream
``low_snr_llr_loading12000.hex``  its LLRs at LOADING 12000
``low_snr_priors.hex``            its prior rows
================================  ================================================

LLRs below the clamp
~~~~~~~~~~~~~~~~~~~~

With two candidates an LLR lies inside -14..14 only for a bit in which the
two final candidates differ. They differ in one bit of the 24 in almost
every vector, so only about 4.3% of the LLRs are below the clamp in either
noisy stream, and more noise or a higher loading does not raise the share. A
change in a layer's target reaches an LLR only when the two survivors part
in that layer or an earlier one, so what matters for the test is where they
part. In the shaped stream they part less often in the first layers, and in
the low-SNR stream the layers are nearly even. The table gives the share of
LLRs inside -14..14, in percent, by layer over one period of each stream, from
the model, for the shaped stream at LOADING 96 and the low-SNR stream at
LOADING 12000. Layer 2s holds b5 to b3 of sample s and layer 2s + 1 holds b2
to b0.

=====  ==============  ==============  ===============  ===============
Layer  Shaped, lane 0  Shaped, lane 1  Low-SNR, lane 0  Low-SNR, lane 1
=====  ==============  ==============  ===============  ===============
0      2.7             3.4             3.9              4.1
1      2.9             3.2             3.9              4.1
2      3.8             3.4             4.1              4.1
3      4.0             3.4             4.4              4.1
4      5.0             4.5             4.4              4.1
5      5.3             4.9             4.3              4.4
6      5.6             5.8             4.6              4.7
7      5.8             6.5             4.6              4.8
all    4.4             4.4             4.3              4.3
=====  ==============  ==============  ===============  ===============

The model also shows how far a wrong z component reaches. Over one period,
inverting bit 0 of one component of z in one partition changes the LLR word
of at least 17 of the partition's 2,304 vectors in the shaped stream and of
at least 22 in the low-SNR stream, the fewest being for Re z_0. Inverting
bit 3 changes at least 132 and 209. Within the 2,048 LLR beats of the
workload run, inverting bit 0 of any component still changes at least 2 of
a partition's 512 vectors. ``model/gen_cases.py --survey`` prints these
figures.

Runs
~~~~

Every run starts from the simulator's start state with ``rst_n``,
``ring_rst_n`` and ``trst_n`` asserted together at their minimum lengths, and
judges no output before they have acted. From then on ``llr_valid`` is
checked in every cycle. The first valid LLR beat must carry beat 7168 of the
alignment and fixes the latency, and every later cycle must show
``eq_valid`` delayed by that latency, across realignments too. Each lane of
each valid beat is compared with the model, with the tag of its slot. A ring
response must carry the acknowledge bit and the expected data, in the order
sent, and BUSY must have cleared eight ``ring_clk`` cycles after a memory
access. STATUS of every partition and of the top is compared whole, so a
set LATE_COEFFICIENT or MATRIX_OVERRUN fails the run.

===============  =============================================================
Run              Checks
===============  =============================================================
workload         Priors loaded over the ring while the stream fills the
                 window buffers, then the shaped stream at full rate for 2,048
                 LLR beats. Prints ``FIGURE llr_vectors_per_cycle`` over the
                 valid span (the activity for power), the latency and the span
                 in ns.
bubbles          Priors loaded with the stream idle. 30% random gaps on
                 ``eq_valid`` and a stop of 400 cycles right after six window
                 closes, on both lanes and at hops 1 to 4. In three stops the
                 W row is read over the ring while the stream still stands and
                 compared with the model. Then ring reads and writes of a W
                 row of partition 0 race its coefficient write, with the
                 stream standing from the window's close until the access is
                 served. Every data word leaves at the same phase of ``clk``,
                 so a read and a write sent at one offset from the close
                 become ready in the same cycle and must take the port on the
                 same side of the coefficient write. The offset at which a
                 read first returns the new row is bisected between 40 cycles
                 before the close and 140 after it, and a write is sent at
                 that offset and at the one before.
tags             Random tag errors on both lanes, including look-alikes of the
                 alignment beat, in partitions 0, 1, 2, 5, 6 and 7. LLRs,
                 order and latency must not change, and TAG_ERROR must read
                 back set in exactly those partitions, then clear on a write
                 of 1.
noiseless        The noiseless stream: defined LLRs equal to the model's and no
                 unknown bit while ``llr_valid`` is high.
align            ``rst_n`` released with the stream running in each of the 32
                 beat positions of the rotation, each followed by a status
                 read (no TAG_ERROR, ALIGNED, no MATRIX_OVERRUN). Then a reset
                 and 512 LLR beats against the model.
reset_core       ``rst_n`` alone in mid-traffic, with a memory read and a TAP
                 shift across it and a ring access right after it. A MEM_CMD
                 write during ``rst_n`` must be refused with ABORTED and leave
                 the row. ``rst_n`` in each of 48 ``clk`` cycles of a memory
                 read, at eight points of a memory write and in each of 26
                 cycles of a LOADING transfer. ``rst_n`` after an even and an
                 odd number of LOADING writes, then the W row of the next
                 window and 512 LLR beats at LOADING 3000.
reset_ring       ``ring_rst_n`` alone in mid-traffic during a memory write, in
                 each of 16 ``ring_clk`` cycles of a memory access and of 12 of
                 a LOADING transfer, and after an even and an odd number of
                 LOADING writes. After each, a ring access in the first cycle,
                 the registers' defaults, a row written and read back and, for
                 LOADING, the W row of the next window at LOADING 96. LLRs are
                 checked throughout. ``rst_n`` and ``ring_rst_n`` each alone
                 with ``test_mode`` high, past their synchronizers. All three
                 resets together in mid-traffic at the end.
tap              IDCODE by TMS 0, 1, 0, 0 straight after ``trst_n``, with two
                 strap values, the instruction capture, BYPASS length for 1111
                 and an unlisted code, ``tdo_en`` in every TCK cycle. BIST on
                 all 80 macros: done low 2,166 cycles into the run, all done
                 and no flag after it. ``rst_n`` just before a status capture,
                 across it and in its shift. Shifts that stop in Pause-IR
                 and Pause-DR, an instruction update with no shift (0101, so
                 BYPASS) and a BIST_CTRL update with no shift, which keeps the
                 run bit.
bist_traffic     ``trst_n`` alone in mid-traffic during a bypass shift, then
                 IDCODE. BIST entered with the stream running: no valid LLR
                 during the run, and a ring memory read that waits for it.
                 ``trst_n`` with TCK stopped must clear BIST_CTRL, after which
                 ``rst_n``, a prior reload and 256 LLR beats must match the
                 model with TCK still stopped.
low_snr          LOADING 12000 written over the ring, the low-SNR priors
                 loaded, then one whole period of the low-SNR stream at full
                 rate (9,216 LLR beats) against the model and one prior row
                 read back.
===============  =============================================================

Every run prints how many of the LLRs it compared lie inside -14..14.

Assumptions
~~~~~~~~~~~

An LLR lane is not compared when its window closed between 64 beats before a
change of the loading in force (a LOADING write, or ``ring_rst_n`` with
LOADING not at 96) and 100 ``clk`` cycles after the change. A W row read over
the ring is compared 120 cycles after its window closes. A ring access sent
in the first cycle after ``ring_rst_n`` rises meets partition 0 in reset and
is lost whole (section Control ring), and the testbench takes its response
as optional. The access after it, sent four cycles after ``ring_rst_n``
rises, must be performed. A memory read that ends with ABORTED set, whether
refused or cut short, must leave MEM_RDATA at 0.

Not covered
~~~~~~~~~~~

A failed macro cannot be made at RTL, so BIST flags are only seen clear here,
and the per-macro status is left to the netlist-level run. The release
positions of ``rst_n`` are checked by status alone in 31 of 32 cases. After
each ``rst_n`` of the LOADING sweep only the ring side is read, and the
``clk`` side's value is checked in the even and odd cases that follow. The
memory write sweep steps six cycles. Scan is not in the RTL.

An inverted output bit of a whitener z register cannot be seen at the ports
when it is fed back through the register's hold path, as the mutation check
builds it. The stored bit then flips in every cycle that the register holds,
and the search takes Im z_2 in the fourth cycle after its write, after an
even number of flips. The same bit inverted steadily changes the LLR word of at least
317 of a partition's 2,304 vectors in one period of the shaped stream.

Area recovery (release 1.1)
---------------------------

Release 1.1 is a derivative of release 1.0 whose partition holds fewer cells
with the same function. Its changed units are copies of release 1.0's files
in ``rtl/release_1_1``, under the same module names, and the design
descriptions ``designs/demapper_partition_1_1.json`` and
``designs/demapper_cluster_1_1.json`` list them in place of the originals.
``make RELEASE=1.1`` builds and signs off the derivative in folders and
under sign-off names of its own, with the limits of release 1.0. Without
``RELEASE`` the make files build release 1.0 as before. Registers of
unchanged logic keep their names of release 1.0, and the derivative's list
of register names is ``flow/release_1_1/register_names.txt``.

Unchanged properties
~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps every property below exactly as release 1.0 gives it, and
verification holds it to the sections named.

===============================================  ===============================
Property                                         Section
===============================================  ===============================
function at every mode, LLRs bit for bit equal   Partition datapath to LLR
to ``model/search.py`` and ``model/cluster.py``  former, Verification
at ``CANDIDATES`` = 2
ports of both levels, their widths and order     Interface, Cluster ports and
                                                 Partition ports
85 cycles from ``eq_data`` to ``llr_data``,      Output order and latency,
``DETECTOR_LATENCY`` 71                          LLR former
window schedule, coefficient deadline of 96      Window schedule, Coefficient
cycles, LATE_COEFFICIENT                         deadline
clocks, resets, minimum reset lengths, modes     Clocks, resets and modes
port budgets                                     Port budgets
the 80 macros and their contents                 Partition datapath
memory test (March C-, fail flags, 2,566         Memory BIST
cycles), TAP and BIST status
control ring, register maps                      Control ring, Interface,
                                                 Ring registers
scan chains, lockup latches, test-mode bypass    Scan
spare cells                                      Spare cells
ECO stage and its margins                        ECO stage
===============================================  ===============================

Every unit not listed under Changed units is that of release 1.0, among
them the whitener, the residual former, the spine stage, the partition
registers, the ring node and the whole top. The residual former keeps its
register, because the lane holds a vector for one cycle only. A regrouped
whitener was built but not taken, because the partition's flat synthesis
was larger with it and synthesis of the whitener alone left 5 ps of margin
where release 1.0's keeps 15 ps.

Changed units
~~~~~~~~~~~~~

=========================  =================================================
Module                     Change
=========================  =================================================
covariance_accumulator     sums the row in four slices and writes each macro
                           as soon as its bits are summed
window_buffer              selects the old vector on the bank outputs
equalizing_delay           one entry for the bits that hold still
frame_schedule             keeps comparison outcomes in the slot stage
bist_engine                checks a read word by its AND or OR, address
                           copies hold their complement
coefficient_fetch,         second read of the W row and the ring write
coefficient_memory         interlock
soft_detector,             W terms of samples 2 and 3 from the second read
kbest_search
kbest_root, kbest_shared,  best survivor at a constant metric, narrower
kbest_layer,               lists and widths, target units of the imaginary
survivor_list,             parts without a coefficient
target_unit, llr_former
demapper_partition         connects the ports of the second read
=========================  =================================================

Cycles count from T, the cycle in which a vector is on the partition's lane
register, and the detector starts in S = T + 4, as in release 1.0. Release
1.1 changes these steps of the table in section Partition datapath:

================  ==============================================================
Cycle             Step
================  ==============================================================
T + 2             residual and window position held in the accumulator,
                  covariance row read, prior row read
T + 3 to T + 6    covariance slice s summed and registered in T + 3 + s
T + 4 to T + 7    covariance macros written, 0 to 2 in T + 4 to T + 6, 3 and 4
                  in T + 7
T + 4             detector start, old vector taken from the window buffer's
                  bank outputs
T + 5 to T + 8    sum beats 0 to 3 on ``sum_out_*``
T + 28 to T + 30  second read of the W row (S + 24 to S + 26)
================  ==============================================================

Covariance accumulator in slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator adds the 16 terms of an update to the row in four slices,
one per cycle, with four lanes. Slice s holds terms 4s to 4s + 3, which are
bits ``[80 s + 79 : 80 s]`` of the row and beat s of the window sum. Each
lane forms one term from two products of residual components and adds it to
its 20 bits of the slice:

=====  =================  =================  =================  =================
Lane   Slice 0            Slice 1            Slice 2            Slice 3
=====  =================  =================  =================  =================
0      R_00               Re R_10            Re R_21            Re R_31
1      R_11               Im R_10            Im R_21            Im R_31
2      R_22               Re R_20            Re R_30            Re R_32
3      R_33               Im R_20            Im R_30            Im R_32
=====  =================  =================  =================  =================

The residual is copied into the accumulator in T + 2, and the row read in
T + 2 stays on the macro outputs until the next read. Reads of the
accumulator come at least four cycles apart, so both hold from T + 3 to
T + 6 and no row or term register is needed. A macro is written as soon as
its 64 bits are summed. The upper 48 bits of each slice are kept for one
cycle, so the word of macro m is made of the current slice and the one
before it:

=====  ==========================================
Macro  Write data
=====  ==========================================
0      ``slice_data[63:0]``
1      ``{slice_data[47:0], slice_carry[47:32]}``
2      ``{slice_data[31:0], slice_carry[47:16]}``
3      ``{slice_data[15:0], slice_carry[47:0]}``
4      ``slice_data[79:16]``
=====  ==========================================

=================  ====  ============================================
Register           Bits  Content
=================  ====  ============================================
``residual_held``  40    residual of the vector in its slices
``add_row``        6     row of the vector in its slices
``add_close``      1     the update closes its window
``add_valid``      1     slice 0 in this cycle
``slice_valid``    3     slices 1 to 3 in this cycle
``row_select``     4     slice select of the row, 0 on a first update
``write_last``     1     macros 3 and 4 written in this cycle
``write_row``      6     row of the macro writes, tag of the sum beats
``slice_data``     80    slice just summed, sum beat on ``sum_data``
``slice_carry``    48    upper bits of the slice before
``sum_valid``      1     sum beat on ``sum_data``
=================  ====  ============================================

The partition's own sum beats reach the spine stage in T + 4 to T + 7 and
leave on ``sum_out_*`` in T + 5 to T + 8, one cycle earlier than in release
1.0. Every partition moves by the same cycle, so the beats keep the spacing
of section Spacing at the matrix pipeline. The coefficient watch of the
frame schedule still counts from the close, so the coefficient write comes
one cycle earlier within the same limit of ``T + 95 - h``.

A new marker can bring a vector less than four cycles after the vector
before it. Such a vector is the first of its pair since the marker, so it is
the first update of window 0, whose sum is never sent and whose row the
first update of window 2 writes anew. The accumulator drops it. The later
updates of window 0 of that pair then hold no defined sum, and none of them
is sent.

Window buffer read
~~~~~~~~~~~~~~~~~~

The old word stays on the outputs of its bank until that bank is read
again, four cycles later at the earliest. The old vector is therefore
selected from the bank outputs by the bank of the read (``read_bank``) and
taken by the detector in T + 4, with no register of its own. A vector that
comes two cycles after the one before it, which happens only after a new
marker, reads nothing. It is the first of its pair since the marker and
never starts the detector, and its read would replace the word that the
detector takes in the next cycle. Its write is made as before. The register
``write_previous``, which marks such a vector, has no reset, because the
write that it follows is cleared by reset.

Equalizing delay with steady bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LLR former writes its four samples in the four cycles before
``out_valid``, and the next vector overwrites them in the same order. The
last two samples (``llr[119:60]``) and the tag therefore stay on the
detector outputs for at least two cycles after ``out_valid``. The delay
takes these bits into a single entry two cycles after ``in_valid``, once the
word before has left, and keeps its two entries for the first two samples
only. The split is the parameter ``STEADY_LOW`` (60). At a delay of 2 the
steady bits come from the detector outputs directly, and at 0 the whole
word does.

Frame schedule
~~~~~~~~~~~~~~

The slot stage keeps the outcomes of the window comparisons, made as the
beat is taken, in place of the phases, epoch parities and offsets that they
compare. ``slot_first``, ``slot_parity``, ``slot_close`` and
``slot_old_parity`` give ``window_first``, ``window_parity``,
``window_close`` and ``old_parity`` one cycle later, with the values of
release 1.0.

Memory test compare
~~~~~~~~~~~~~~~~~~~

Every word of the march is all zeros or all ones, so the engine checks a
read word by its AND where ones are expected and by its OR where zeros are
expected. The ten copies of the issue address hold its complement
(``issue_address_inverted``), so that the inverted output of the library's
flip-flop drives the macro ports directly. The flags, the order of
``bist_fail`` and the run length are those of section Memory BIST.

K-best search
~~~~~~~~~~~~~

The search keeps the layer schedule of section Layer schedule and accepts a
vector every four cycles at every K.

Best survivor
^^^^^^^^^^^^^

Metrics are relative to the best survivor, so survivor 0 of every layer has
the metric 0. Each layer drives that metric as a constant in place of a
register and a subtractor. The next layer has no base register for parent
0, and the children of parent 0 have the metric ``cost + prior``, at most
65,775, which needs no saturation. The children of the other parents keep
the base register, the three-input sum and the saturation at 131,071.

Survivor lists
^^^^^^^^^^^^^^

A list holds K entries and the sort stage KEEP = min(K, 2P) entries, where
P is the number of parents (1 at the root, K elsewhere).

============================  ===================  ========================
Field                         Bits                 Held in
============================  ===================  ========================
metric                        17                   every sorted and listed
                                                   entry
parent rank                   log2(P), none at     every sorted and listed
                              the root             entry
batch (level index bits 2:1)  2                    once for the sorted
                                                   entries, in every listed
                                                   entry
level index bit 0             1                    every sorted and listed
                                                   entry
valid flag                    1                    every listed entry, only
                                                   where KEEP < K
============================  ===================  ========================

``list_parent`` keeps its three bits, with zeros above the rank. Where
KEEP >= K the first merge of a vector fills the list, so an entry is valid
in every merge but the first. The rank of a child within its batch takes
log2(2P) bits.

Target units
^^^^^^^^^^^^

A real target (formed in layers 1, 3 and 5) adds the term of the survivor's
own level, so its unit holds that coefficient and adds ``2n`` times it per
survivor. An imaginary target (formed in layers 2, 4 and 6) has no such
term. Its unit holds no coefficient and ignores ``chosen_coefficient`` and
``chosen_level``, and a survivor's target is the value of its parent,
clamped.

At K = 2 the four cycles of a vector give each parent two, so the units of
the imaginary targets form each value in two halves, each with half of the
products, and add the second half to the value that the first loaded.
Cycles count from the start of the layer that forms the target:

=====  ===================================  ===============================
Cycle  Value register                       Levels of the parent from
=====  ===================================  ===============================
+3     value 0 = z minus the first half     the previous layer's survivor 0
+4     value 0 minus the second half        the levels this layer holds
+5     value 1 = z minus the first half     the levels this layer holds
+6     value 1 minus the second half        the levels this layer holds
+7     targets of both survivors formed     (none)
       and clamped
=====  ===================================  ===============================

The previous layer's survivor levels hold from +0 to +3, the levels of the
layer itself from +4 to +7, and the coefficient and z delays from +3 to +6.
A first half can wrap in 23 bits, which the second half undoes because the
value itself fits. The units of the real targets keep one parent a cycle
(parent 0 in +3, parent 1 in +4), because split units came out larger in
synthesis. At K of 3 or more every unit keeps the
schedule of release 1.0.

LLR former
^^^^^^^^^^

A distance of 128 or more clamps the LLR on either side, so the former takes
each candidate's metric as its seven low bits and a flag for the rest. Both
rounded magnitudes, ``(d + 7) >> 3`` and ``d >> 3``, are formed once for
each candidate and shared by the six bits of the sample.

Widths
~~~~~~

Each width below is the smallest that holds its value over the full input
range. The last column gives the largest value that the detector's unit
testbench reaches, over 4,000 random vectors (seed 1) and the directed
cases.

===========================  =====  =====  ==========  ==========  ========
Value                        1.0    1.1    Bound       Reached     Argument
                             bits   bits
===========================  =====  =====  ==========  ==========  ========
level product ``W_ii a``     20     19     229,376     229,376     (a)
error before saturation,     24     20     491,520     491,520     (b)
layers 0 and 1
error before saturation,     24     20     491,519     491,519     (c)
layers 2 to 7
error                        14     14     8,191       8,191       (d)
cost                         16     16     65,520      65,520      (d)
metric                       17     17     65,775      65,775      (e)
value of a target unit       23     23     3,670,016   1,828,864   (f)
target before the clamp      24     23     3,211,264   3,196,928   (f)
carried target               19     19     262,143     262,143     (g)
===========================  =====  =====  ==========  ==========  ========

(a) ``|W_ii| <= 32,768`` and ``|a| <= 7``. The stepped products of a layer
are exact in 19 bits for the four batches, and the register wraps only in
cycles whose children no merge takes.

(b) Layers 0 and 1 take Re z_0 and Im z_0, which the whitener rounds from
the single product ``W_00 y_0`` of at most 2^22, so ``|z_0| <= 262,144`` and
the difference is at most 262,144 + 229,376. The two upper bits of z_0 are
then read by nothing, and synthesis removes them from the whitener's output
registers and from the delay of Im z_0.

(c) A carried target is clamped to 262,143, so the difference is at most
262,143 + 229,376 and takes 20 bits.

(d) The error is saturated to -8,191..8,191, and ``8,191^2 >> 10`` is
65,520. Both widths stay at their bounds.

(e) Every child of the best parent has a metric of at most 65,775 (section
K-best search), which needs 17 bits, so the metric stays at its bound.

(f) ``|z_i| <= 7 x 2^22 / 16 = 1,835,008`` and the interference of three
earlier samples is at most ``3 x 2 x 32,768 x 7 = 1,376,256``, so a target
is at most 3,211,264 and fits 23 bits. The value of a real target lacks the
survivor's term of at most ``2 x 32,768 x 7 = 458,752`` and stays below
2^22 as well, so the value stays at its bound of 23 bits.

(g) The clamp must stay at or above 229,376 + 8,191 = 237,567, which needs
19 bits, so the carried target stays at its bound.

Second read of the W row
~~~~~~~~~~~~~~~~~~~~~~~~

The detector takes the W terms of samples 2 and 3 (W_22, W_33 and the real
and imaginary parts of W_20, W_21, W_30, W_31 and W_32, 192 bits) from a
second read of the vector's W row, where release 1.0 carried them from the
start cycle through hops 0 to 5 of the vector delay lines. The second read
lands in a register of its own, which stands for hop 6, and from phase 29
on the terms travel through release 1.0's hops 7 to 14. The priors, the
terms of samples 0 and 1, the whole row for the whitener and the tag keep
release 1.0's path, with the prior row read in T + 2 and carried.

For a vector that starts the detector in cycle S the coefficient memory's
port is used as follows:

==============  ==========================  ============================
Cycle           Access                      Row
==============  ==========================  ============================
S - 2           prior row                   ``16 + k``
S - 1           W row, first read           ``2 k + q``
S + 24 to 26    W row, second read          ``2 k + q``
==============  ==========================  ============================

The detector asks for the second read in phase 24. The fetch makes it in
the first of the cycles S + 24, S + 25 and S + 26 that carries no first
read of a later vector, and the data is loaded into hop 6 in the cycle
after the read (phase 25, 26 or 27). Hop 6 of release 1.0 is loaded in
phase 25 and passes its value on in phase 29, and no layer reads it, so
each of the three load cycles gives the same values from phase 29 on.

The port serves, in this order of priority, the first reads, the second
read, a pending coefficient write and a ring access. The row of the second
read is ``{pair, parity}``. The pair comes from hop 5 of the tag line, which
holds the vector from phase 23 to phase 26, and the parity from the fetch's
register of that pair (section Ring writes to W rows). No row address
travels with the vector.

Starts are at least four cycles apart but not on a fixed frame of four
cycles, because a partition takes every fourth valid beat and the stream
may have gaps. A second read at a fixed phase would meet the first reads of
a later vector whenever the two starts are 25 or 26 cycles apart. The three
cycles always hold one without a first read, because the first reads of two
vectors lie in two pairs of adjacent cycles at least four cycles apart.
Second reads of two vectors are at least two cycles apart and never meet.

The bounds below hold for every start pattern from 8 cycles before to 48
cycles after a vector A, with the next vector of A's pair 32 to 44 cycles
after A or later, which an enumeration of all 59,641,995 such patterns
(``tests/unit/memory/port_schedule.py``) shows:

==========================================================  ==========
Bound                                                       Result
==========================================================  ==========
second read found within S + 24 to S + 26                    always
longest run of consecutive read cycles                       3
free cycles between A's second read and the W read of the    2 or more
next vector of A's pair
==========================================================  ==========

No more than three reads follow each other, so a coefficient write waits at
most four cycles after the last beat of its packet, one cycle more than in
release 1.0. The coefficient deadline of 96 cycles is unchanged and keeps
its assertion.

A second read can land only in a hop that no layer reads before the latest
load cycle. The target of layer 3 reads hop 7 of the sample 2 row from
phase 30, so a read into hop 7 would have to come exactly in phase 28, which
the gaps of the stream rule out. Hop 6 in phases 25 to 27 serves all four
lines and removes 6 x 192 = 1,152 register bits. Hop 7 in phases 29 to 31
would serve W_22, W_33 and the sample 3 row only (7 x 128 = 896 bits), and
an earlier hop removes fewer.

=========================================  ==========  =================================================
Register (under ``u_detector.u_search``)   Bits        Release 1.0
=========================================  ==========  =================================================
``late_terms``                             192         new, hop 6 of the four late lines
``u_diagonal_2_late.stored[0:3]``          4 x 16      ``u_diagonal_2.stored[7:10]``
``u_diagonal_3_late.stored[0:7]``          8 x 16      bits [79:64] of ``u_carrier_b.stored[7:14]``
``u_row_2_late.stored[0:2]``               3 x 64      ``u_row_2.stored[7:9]``
``u_row_3_late.stored[0:6]``               7 x 96      ``u_row_3.stored[7:13]``
``u_carrier_b.stored[0:14]``               15 x 64     bits [63:0] of the same registers
=========================================  ==========  =================================================

The fetch adds ``pair_busy[7:0]``, ``pair_parity[7:0]``, ``late_waiting``
and ``late_valid``. The stored polarity of the moved lines changes by one
hop, since hop 6 now holds the true value.

Ring writes to W rows
~~~~~~~~~~~~~~~~~~~~~

A ring write to a W row between the two reads of a vector of that row would
give the vector the old row in its first read and the new row in its
second. The memory therefore holds a ring write to row r (r < 16) while
``row_busy[r]`` is set. Ring reads, and ring writes of rows 16 to 63, are
never held.

The fetch keeps one busy flag and one parity per pair. The first W read of
a vector sets the flag of its pair and stores its parity, and the second
read clears the flag, so ``row_busy[2 k + q]`` is the flag of pair k while
its parity is q. One flag per pair covers every vector in flight, because
vectors of one pair come at least 32 cycles apart and a vector's second
read comes at most 27 cycles after its first.

A held write lands after the second read of the vector A that holds it, so
both of A's reads see the old row, as release 1.0's vector saw it in its
single read in S - 1. At least two cycles without a read lie between A's
second read and the first read of the next vector of A's pair, so the write
lands before that vector even if a coefficient write takes one of them, and
that vector sees the new row in both reads. A held write thus acts exactly
as the same write sent a few cycles later, and every vector gets the LLRs
of the row that its first read saw.

A write that is not held lands within seven cycles of its request (at most
three reads in a row and one coefficient write). A write held by A was
requested at most seven cycles before A's start, and A's second read and two
further free cycles come by S + 31, so a ring access waits at most 38
``clk`` cycles (33.8 ns) for the port. This needs no more than one
coefficient write during the wait, which holds because the windows of a
partition close at least 384 beats apart. The wait adds at most seven
``ring_clk`` cycles to BUSY of a held write, which then lasts at most 15
``ring_clk`` cycles instead of the eight of section Partition node. Every
other access keeps the bound of eight.

Coefficient writes never meet a busy row. The W row of window parity q is
rewritten by the matrix pipeline about 2,000 cycles after the last vector
of that window has read it.

Ports inside the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's ports and the ports of every changed unit outside the
second read are those of release 1.0. The second read adds these:

==================  ======================  =========  ========================================
Module              Port                    Direction  Use
==================  ======================  =========  ========================================
soft_detector       ``late_request``        out        phase 24 of a vector
soft_detector       ``late_tag[5:0]``       out        tag of the vector in phases 23 to 26
soft_detector       ``late_valid``          in         second read data on ``coefficients``
kbest_search        ``late_load``           in         load of hop 6 of the late lines
kbest_search        ``late_coefficients``   in         the memory's read data
coefficient_fetch   ``late_request``        in         from the detector
coefficient_fetch   ``late_pair[2:0]``      in         ``late_tag[2:0]``
coefficient_fetch   ``late_valid``          out        to the detector
coefficient_fetch   ``row_busy[15:0]``      out        W rows between two reads
coefficient_memory  ``row_busy[15:0]``      in         from the fetch
==================  ======================  =========  ========================================

Assertions
~~~~~~~~~~

Release 1.1 adds these assertions to those of release 1.0, of which
``start_spacing`` (starts at least four cycles apart) and
``coefficient_in_time`` (coefficient write within 96 cycles of the close)
carry the bounds above. They are active in the RTL simulations.

==============================  ======================  ======================================================
Assertion                       Module                  Fails if
==============================  ======================  ======================================================
``dropped_update``              covariance_accumulator  a dropped update is not the first of its window, or
                                                        closes its window
``skipped_read``                window_buffer           a vector that skips its read has an index other than 0
``steady_input``                equalizing_delay        the steady bits change within two cycles of
                                                        ``in_valid``
``late_in_time``                soft_detector           second read data is missing in phases 25 to 27
``late_owned``                  soft_detector           second read data comes outside those phases
``first_read_pairs``            coefficient_fetch       a prior read meets the W read of the vector before
``late_wait_bound``             coefficient_fetch       a second read waits more than two cycles
``late_for_busy_pair``          coefficient_fetch       a second read comes for a pair that is not between
                                                        its reads
``one_vector_per_pair``         coefficient_fetch       a first W read comes while its pair is busy
``busy_row_coefficient_write``  coefficient_memory      a coefficient write meets a busy row
``busy_row_ring_write``         coefficient_memory      a ring write meets a busy row
``ring_wait_bound``             coefficient_memory      a ring access waits more than 38 cycles
==============================  ======================  ======================================================

Floorplan (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps release 1.0's arrangement (section Partition floorplan)
on a smaller core: the die is 149.31 x 201.96 um and the core 147.15 x
199.80 um (2,725 sites by 740 rows), with the margin of 1.08 um. The north
row of covariance banks and coefficient memory stays flush with the core's
east edge and leaves 42.12 um of rows at the west end. The south row of
window-buffer banks stays centred and leaves 30.13 um and 30.16 um at its
ends. Pairs, pin channels, keep-outs and blockages are release 1.0's.

The core comes from the routed area at 52%. Synthesis gives 7,136 um2 of
cells, and taps, scan, the clock tree, repair, hold buffers and 48 groups of
spare cells take it to 9,554 um2 after the ECO stage, 34% more (run records:
release 1.1 first layout, release 1.1).

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
Macros (5 x 234.1, 4 x 702.2, 1 x 1,556.1)  5,535
Cells after synthesis                       7,136
Cells and taps after the ECO stage          9,554
Cells, taps and macros after the ECO stage  15,089
Core needed at 52%                          29,017
Core, 147.15 x 199.80 um                    29,401
==========================================  ==========

The routed partition fills 51.3% of its core. A first core of 734 rows
reached 52.15% once the ECO stage had repaired hold, so six rows were added.

The cluster is built by release 1.0's floorplan (section Cluster floorplan,
grid and drop) around the smaller partition, with the same 4 um channels,
40 um center region, 5 um ends and 9.72 um north channel. Its die is
1,272.51 x 213.84 um, 5.951:1. The center region holds the unchanged top at
about the same density, because the partitions' channels and the north
channel carry much of its logic and the height falls by 4%.

The bump grid keeps its 50 um pitch, 16 um pads and checkerboard, and every
strap of release 1.0's grid. Its columns stand either with the die's center
on a column, as in release 1.0, or with the center midway between two
columns, whichever brings the outermost columns nearer the die's edges. At
release 1.0's outline this is the centred column. At the derivative's it is
the midway one, which puts the outermost columns 11.3 um from the edges in
place of 36.3 um: there the drop estimate at 1.25 times the estimated power
falls from 1.59% to 1.17% on the worse rail, against 1.28% for release 1.0
(run record: drop estimate of release 1.1 before its outline). The columns
stand at x = 11.255 + 50 i um (i = 0 to 25) and the rows at y = 31.92 + 50 j
um (j = 0 to 3), VDD where i + j is even.

Size (release 1.1)
~~~~~~~~~~~~~~~~~~

The flow's synthesis gives 47,520 cells, 10,811 registers and 7,136 um2 of
cells a partition, against 56,126, 13,530 and 8,621 for release 1.0 (run
records: release 1.1 first synthesis, which counts each lever and gave
47,038 cells before the register names of six arrays were fixed, and
release 1.1). The
specification's estimate of 24,000 cells is not met, and the figure stands
in the pending list. The K-best search scores 120 children a vector, 30 a
cycle at one vector every four cycles, and its arithmetic alone holds about
28,000 cells. Every level of every parent must be scored for the model's
LLRs, because a prior can make a distant level win, so no exact design of
the search at this rate comes near the estimate.

Verification of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster testbench runs its ten runs on release 1.1 with release 1.0's
bench, cases and checks (section Runs). A directed testbench of the same top
(``tb/demapper_cluster_directed_tb.sv``) adds two runs. ``w_row_write``
writes, for 16 pairs of all eight partitions, the alternate loading's W row
of the window in force into the row that the pair's outgoing vectors read.
``w_row_sweep`` writes every W row of every partition twice from the ring
while vectors of that row are in their window (256 writes), so that the hold
of each row is asked for. Both judge the LLRs at the ports alone: each
vector of a written pair and window must give the model's LLRs for the old
row or for the new one, and never the old row's once a vector has given the
new row's. A vector whose two reads saw different rows gives neither. The
sign-off takes the directed testbench as a further bench of both levels,
for coverage and mutants (run record: release 1.1 mutants). The unit
testbenches below take the changed units from their own file lists.

==================================================  ==============================
Testbench (file list, top)                          Checks
==================================================  ==============================
``tests/unit/partition/demapper_partition_1_1.f``   slots, window buffer accesses,
``demapper_partition_1_1_tb``                       covariance reads and macro
                                                    writes, sum beats, detector
                                                    starts and LLRs of partitions
                                                    0, 3, 5 and 6 (one at each
                                                    hop) against its own model of
                                                    the schedule, with release
                                                    1.0's detector, fetch and
                                                    coefficient memory
``tests/unit/detector/detector_1_1.f``              LLRs of the detector against
``detector_1_1_tb``                                 the reference model, with the
                                                    second read
``tests/unit/detector/whitener.f``                  every z component in the cycle
``whitener_tb``                                     the search takes it, against
                                                    the reference model
``tests/unit/memory/coefficient_memory_1_1.f``      the fetch and the memory: both
``coefficient_memory_1_1_tb``                       reads of a vector equal, held
                                                    ring writes, coefficient write
                                                    waits
``tests/unit/memory/bist_engine_1_1.f``             the memory test with injected
``bist_engine_tb``                                  faults
==================================================  ==============================

The detector testbench runs random vectors at K = 2 to 6, 20,000 vectors
each at K = 2 with seeds 2 and 3 and with a reset after vector 7,000, and the
directed cases of ``tests/unit/detector/directed_cases.py``. These hold ties
of every child, ties of level pairs and of equal errors, saturated errors
and metrics above 131,071, targets beyond the clamp, rows and samples at the
corners of their formats, each off-diagonal term of W alone, and final
distances from 0 to 255 around the LLR clamp.
``tests/unit/detector/search_bounds.py`` fails where a value of the bench
exceeds its bound in section Widths.

``make RELEASE=1.1 unit-benches`` generates the cases of each testbench into
``build/release_1_1/unit`` and runs every unit testbench, and the detector
testbench a second time on the directed cases followed by 1,000 random
vectors. ``unit-bench-fails`` runs the whitener testbench on cases with one
expected word changed and passes only when that run fails. Both are among
the project's checks of ``make RELEASE=1.1 signoff``.

In the event simulator the cluster run ``reset_ring`` reports one error
(``llr_valid`` 0 where 1 is expected) on release 1.0 and release 1.1 alike,
and it passes in Verilator on both. The error comes from the testbench. Its
last reset is asserted on a ``clk`` edge, in the time step in which the
stream driver records the beat that it sends, and the event simulator runs
the driver first, so a beat that the spine drops is expected. It stays a
listed miss (run records: cluster run reset_ring in the event simulator,
release 1.1 second W read, and release 1.1 partition units, sizes and
tests).

Area recovery of the top (release 1.2)
--------------------------------------

Release 1.2 is a derivative of release 1.1 whose top holds fewer cells. Its
function and interface are release 1.1's: the same ports and their order
along each edge, clocks, modes, port budgets, 85 cycles from ``eq_data`` to
``llr_data``, the same LLRs bit for bit at ``CANDIDATES`` = 2, the same W
bit for bit from the matrix pipeline (whose model is unchanged), the same 80
macros, BIST, TAP, ring, full scan with placement-ordered, balanced chains
and lockup latches, spare cells and ECO stage. Its changed units are copies
in ``rtl/release_1_2`` under the same module names, listed by
``designs/demapper_cluster_1_2.json``, and ``make RELEASE=1.2`` builds it
in ``build/release_1_2`` and signs it off under the names
``demapper_partition-1.2`` and ``demapper_cluster-1.2`` with the same
limits.

The partition is release 1.1's, reused as a hard block. Release 1.2 builds
it with release 1.1's settings from the same files, and ``make RELEASE=1.2
partition-identity`` compares the 13 files that the top reads (netlist,
DEF, database, extraction, GDS, chain table, abstract, and the three timing
views and extractions) with the hashes of release 1.1's signed-off block in
``flow/release_1_2/partition_1_1_hashes.tsv``. The GDS is compared with its
date records cleared, because each stream-out writes its own date.

Matrix pipeline at 31 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sums reach the matrix pipeline at least 31 cycles apart (section Spacing at
the matrix pipeline), where the pipeline of release 1.1 accepts one every 16
cycles. Release 1.2's pipeline accepts every sum in the cycle in which it
arrives, at any spacing of 31 cycles or more, and has no input queue,
because stream gaps give every spacing from 31 upward. Every shared unit
therefore serves one sum within 31 consecutive cycles, and a register
written in step a for a sum is last read for it by step a + 31. The longest
life of a register is 23 cycles (W_10 and W_11, from steps 24 and 23 to
steps 47 and 46). ``overrun`` pulses one cycle after a sum starts less than
31 cycles after the previous one, and ``MATRIX_OVERRUN`` reports it as
before. The latency stays at 47 cycles.

==============================================  ==============  ======
Unit                                            Steps of a sum  Cycles
==============================================  ==============  ======
first multiplier pair (column 0)                6 to 23         18
shared multiplier pair (columns 1 and 2)        18 to 45        28
shared scaling shifter and its amount register  20 to 48        29
shared update adder                             25 to 43        19
rounding of the partial rows                    30 to 44        15
first root unit (pivots 0 and 1)                2 to 21         20
second root unit (pivots 2 and 3)               26 to 45        20
==============================================  ==============  ======

=======  ===========================================================
Cycle    Step (cycle 0 holds the sum's first beat)
=======  ===========================================================
0..3     sum beats (beat 1 takes beat 0's register)
1        the four diagonal terms with loading
2        root of pivot 0
6..21    column 0 and the first column of the inverse, first pair
14       root of pivot 1
18..29   column 1, W_11, W_10 and the second row of the inverse,
         shared pair
23       square of L_31 on the first pair, diagonal term 3 updated
         in step 26
26       root of pivot 2
30..45   column 2, W_22, W_20, W_21 and the last row of the inverse,
         shared pair (step 41 idle)
38       root of pivot 3
46..49   coefficient packet
=======  ===========================================================

The two columns that share a pair drive its operands at zero while idle, and
the pair takes the OR of both columns' operands. The assertion
``pair_owned`` fails when an idle column drives one.

One root unit for all four pivots would have to take them within 31
cycles, a cadence of about 10 cycles. Each column costs 12 register stages
on the pivot's path: four in the root unit, three for the product of L and
one for its rounding, three for the square and one for the update. The
pivots thus stand at steps 2, 14, 26 and 38, and one unit would serve a sum
over 44 cycles. A cadence of 10 needs two of these stages folded into
others, each then deeper than the clock allows, so the two root units stay.

Each lever was counted before it was built and then measured by synthesis
of the pipeline with its modules kept apart (run record: release 1.2 first
synthesis):

=================================================  =========================  ======================
Lever                                              Counted                    Measured, cells /
                                                                              registers
=================================================  =========================  ======================
one multiplier pair fewer, columns 1 and 2         about -2,477 cells,        -2,136 / -291
sharing the other                                  -330 registers, plus 88
                                                   OR bits and 38 registers
one scaling shifter, update adder and saturation   -500 to -700 cells         -1,275 / -5
for both columns of the shared pair
registers merged under the 31-cycle rule           423 registers              -835 / -411
beat, shift and tag registers, pivot 1 with        140 registers              -488 / -140
diagonal term 2
column 0's last products straight into the         156 registers              -422 / -156
shared pair's row accumulators
latency back to 47 cycles (L_31 squared on the     +70 select bits            +16 / -1
first pair)
registers reused after their last read             94 registers               -287 / -94
(V_32, diagonal term 3, L_32)
=================================================  =========================  ======================

Clamping each term as it arrives would save 181 cells more but deepens the
input stage by 34 ps at synthesis, so the terms are clamped where they are
read. A counter with decoders in place of the step delay would sit on the
select paths of the update adders, which are the critical stage, so the
one-hot step delay stays. The spine head's 714 port registers take a beat
every cycle, and the TAP and the ring node take a bit or a word as it
passes, so no rate argument applies to them.

Floorplan (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~

The cluster keeps release 1.1's floorplan, partition and grid, with a
narrower center region. In release 1.1 the top's cells in the center gap
take 4,030 um2 of the 40 x 213.3 um of rows, 47%. Release 1.2's top
synthesizes to 76% of release 1.1's area, so its routed cells need about
3,050 um2, which at the same density is a center of 30.3 um. The bump grid
binds first: below a die width of 1,266.0 um the outermost pads of the
edge-aligned columns leave the die, the grid falls back to 25 columns (100
pads in place of 104), and the drop estimate gives 1.36 to 1.55% in place
of 1.17%. Scaled by the ratio of sign-off to estimate in release 1.1 (1.50
on VDD and 1.65 on VSS) that is 2.0 to 2.6%, over the top's 2.0% share,
and at the 15 um narrower die of 1,257.4 um still 1.85 and 2.28% (run
record: drop estimate of release 1.2 before its outline). The center
therefore stays at 33.52 um or wider.

At 33.52 um the east partitions stand 6.48 um west of release 1.1's, and the
core grid's M7 pair next to P4 then crosses the edge of P4's halo, where its
V6 arrays came 188 times too close to those of P4's own grid in the first
routed layout. A center of 34.6 um, one M7 pitch (5.4 um) narrower than
release 1.1's, keeps every partition on release 1.1's phase to the M7 pitch,
and the same layout then routes with no marker. The die is 1,267.11 x 213.84
um (5.926:1), 5.40 um narrower than release 1.1's, with 26 bump columns, the
outermost centered 8.555 um from the edges, and the estimate gives 1.18% on
VDD and 1.04% on VSS, as release 1.1's.

Size (release 1.2)
~~~~~~~~~~~~~~~~~~

The flow's synthesis gives 16,205 cells, 3,178 registers and 2,379 um2 in
the top, against 20,882, 4,264 and 3,127 for release 1.1 (run records:
release 1.2 first synthesis and release 1.2). The routed top has 23,002
cells (256 of them spares, 2,409 hold buffers) and 3,268 um2, against
29,755 and 4,297. The specification's estimate of 14,000 cells is not met,
and the figure stands in the pending list. W's exactness needs 84 real 20
by 17 products a sum, which keep the four remaining multipliers (about
1,250 cells each) and the two root units (about 1,080 each), and the spine
head (1,702 cells, 716 port registers), the TAP and the ring node take a
beat, a bit or a word every cycle, so no rate argument applies to them.

Verification of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked cluster testbench passes its ten runs on release 1.2's RTL and
netlists in the sign-off's bench and gate-level checks. The matrix
pipeline's testbench (``tests/unit/matrix/matrix_pipeline_1_2_tb.sv``, ``make
RELEASE=1.2 unit-matrix-pipeline``) checks every packet's W, tag and bus
valids against the model at its cycle for every spacing from 31 to 59
cycles over every ordered pair of sum kinds and bus routes, 500 sums at
mixed spacings, loading changes within and between sums, resets at 19
steps of the schedule and one sum at a spacing of 30, whose overrun pulse
and MATRIX_OVERRUN in the top's STATUS register, read over the ring, it
requires. The same testbench on release 1.0's pipeline fails at the
spacing of 30 only, which ``unit-matrix-pipeline-fails`` requires.

The further testbench of the top (``tb/release_1_2/demapper_cluster_directed_tb.sv``)
adds two runs to release 1.1's ``w_row_write`` and ``w_row_sweep``:
``bist_fault`` runs BIST through the TAP three times with stuck cells in
four macros of all three kinds and wants exactly their fail flags, and
``corner_rows`` drives one pair of every partition with vectors, W rows and
priors at the corners of their formats and judges their LLRs at the ports
against the model. Both levels run it as a further bench. The shared unit
of the K-best search never ranks the second parent's child first, because
both its parents have one target, so the partition's mutant 4 is
equivalent (``make RELEASE=1.2 shared-order-proof``, which also requires
a false claim to fail).

The top's netlists are proved equal to release 1.2's RTL with the
partitions as boxes, by the sign-off's equivalence check and by ``make
RELEASE=1.2 cluster-equiv`` (placed or routed netlist, boxes from the
partition's view) and ``cluster-equiv-synthesis`` (synthesized netlist,
boxes from the partition's RTL header), each with a damaged netlist that
must fail (run record: release 1.2 top equivalence).

Metal revision (release 1.3)
----------------------------

Release 1.3 is a revision of release 1.2 by metal alone. At both levels
every instance keeps its master, place and orientation, the fill and filler
cells stay, and only metal and via shapes change; spare cells take the new
logic. Its function is release 1.2's with one addition, the layout's
revision number R, so that a test program and software can tell a metal
revision from the layout it was made from. Its stage, patches and checks
run at its commit 283886d, because their start, release 1.2's final
databases, is no longer built from release 1.4's ring RTL.

The change
~~~~~~~~~~

R is 2. Releases 1.0 to 1.2 carry IDCODE version 1.

- IDCODE version [31:28] reads 2 (``0010``), so bit 28 captures 0 and bit
  29 captures 1. Part number, manufacturer and bit 0 are unchanged.
- STATUS [11:8] of every partition node (address 0x000) and of the top node
  (address 0x002) reads R. The field is read only: a write leaves it, and
  writes to the other bits of STATUS act as before. Releases 1.0 to 1.2 read
  0 there.

Nothing else changes: every other bit and register, the ports, pins and
their order along each edge, clocks, modes, port budgets, the 85 cycles from
``eq_data`` to ``llr_data``, the LLRs bit for bit, W, BIST, the scan chains
with their order and lengths, and the outline are release 1.2's. R = 2 is
bit 9 of STATUS, and version 2 flips IDCODE bits 28 and 29.

The netlist change
~~~~~~~~~~~~~~~~~~

Both changed paths stay in one clock domain.

- In the top's TAP (``tck``) synthesis has folded the IDCODE capture
  constants into the next state of the register's bits. The revision forces
  bit 28's next state to 0 and bit 29's to 1 whenever the register captures,
  from a net of the routed netlist that selects the IDCODE capture where
  there is one, else from a select rebuilt out of the TAP's state and
  instruction registers with spare gates.
- In the ring node of the partition and of the top (``ring_clk``), bit 9 of
  the word that the node returns on a read becomes 1 when the read is of the
  STATUS address: the next state of the output register's bit 9 is ORed with
  the node's read select and the STATUS address decode.

A constant 1 is a spare inverter on a spare tie cell. Only spare cells of
the groups nearest the changed logic are used, and a buffer that timing
needs is a spare BUFx4. The spare flip-flops stay unused and off the chains.

How the revision is made
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's RTL, benches and scripts stay as they are, so that make still
rebuilds release 1.2. The RTL change and the change of every bench that
holds the old values (the locked cluster bench, release 1.2's directed
bench, the TAP's unit bench, and the top's modules that the partition's
bench reads, which the patched RTL copies cover) are patches in ``eco/``.
Make applies them to copies in the build folder, and fails if a patch does
not apply cleanly. Release 1.3's design descriptions list those copies.

The revision is a scripted stage at each level, after the level's own ECO
stage, on the final database that release 1.2 signed off (for the
partition, release 1.1's block), rebuilt from committed files at four
threads. The stage stops unless that database's netlist and DEF equal the
hashes recorded from release 1.2's run. It keeps that database, netlist,
DEF and extraction as the revision's start, and then:

1. reads the committed connection list of the level, in which every line is
   one pin of a spare cell and the net that it joins;
2. clears ``dont_touch`` on exactly the spares and tie nets that the list
   uses, and on no other instance or net;
3. disconnects each listed pin from its tie net and connects it to its new
   net, and connects each listed output;
4. routes the changed nets and the tie nets that lost a pin incrementally:
   their old wires are removed, global routing runs incrementally, and the
   detailed router routes them, with no placement step, so no instance moves
   and no filler cell is removed;
5. writes the database, netlist, DEF and extraction, times every sign-off
   mode at both corners, and reports each connection with its spare group,
   cell and routed wire length.

The partition is one layout used eight times, so its revision changes all
eight instances. The top's revision reads the revised partition's views,
written from its routed database one corner a session.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Each level signs off under a name of its own (``demapper_partition-1.3``,
``demapper_cluster-1.3``) with the same locked limits. Each configuration
has a frozen table whose start is the revision's start at that level, and
which keeps the base layers, the pins and their order, the outline, the
ports and the clock tree. The router moves neighbouring wires and clock
trunks while it routes the changed nets, so the partition freezes no metal
layer, since a signal may run on every layer up to M6, and the top freezes
M8 and M9, which carry only its supply grid. Each configuration bounds the
figures ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and records ``nets_rerouted``. The sign-off's
equivalence checks take the patched RTL as the design and its new
synthesis as the reference netlist.

A project check compares each level's revised netlist with its start and
fails unless the difference is exactly the connection list: no instance
added, removed or changed in master, and no pin connection changed but the
listed ones. Release 1.2's check that the partition equals release 1.1's
block becomes a check that the revision's start equals it. Every other
project check of release 1.2 runs on release 1.3's layouts and netlists.

Release 1.3's benches are the patched copies, whose only changes are the
revision's expected values; their cases, the model and every other check
are release 1.2's. A further directed bench tests the new field: STATUS of
each node after ``ring_rst_n``, during ``rst_n`` and after a write of ones
to [11:8], and IDCODE after ``trst_n``, after Test-Logic-Reset by TMS and in
a shift paused in Pause-DR.

The hand-off set is rebuilt for release 1.3, with the BSDL and the TAP's
instruction description written from the patched RTL, and a table of the
spares used and left in each group.

Connections of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed netlists already hold every select that the change needs, so the
revision takes no gate of its own logic apart from the spares. The nets were
found by simulating each routed netlist from random register values, with
the STATUS address and the TAP's state biased so that the rare decodes occur
often, and comparing every net with the wanted function
(``flow/release_1_3/net_signatures.py``). The equivalence checks of the
sign-off then prove the result.

=========  =====  =============================================  ==============================
Level      Group  Spare cells                                    Function
=========  =====  =============================================  ==============================
Partition  43     AOI21x1, INVx2                                 ``out_data[9]`` of the node
                                                                 ORed with read select and
                                                                 ring reset released, and
                                                                 address 0x000
Top        14     AOI21x1, INVx2                                 the same at address 0x002
Top        12     NAND2x1, NOR2x1, INVx2 (2)                     IDCODE bit 28 with the
                                                                 capture select's complement,
                                                                 bit 29 with the select
=========  =====  =============================================  ==============================

In each ring node the AOI21 takes the read select, the address decode and the
old next state of bit 9, and the inverter after it drives the flip-flop's D
pin, so that the old next-state net keeps only the AOI21 as its load. In the
TAP, the old next state of bit 28 and the complement of the capture select
meet in the NAND2, the old next state of bit 29 and the select in the NOR2,
and an inverter after each drives its flip-flop. Group 43 stands about 5 um
from the partition's node flip-flop, group 14 about 12 um from the top node's
drivers, and group 12 beside the TAP's IDCODE register. The connection lists
are ``eco/demapper_partition_connections.tsv`` and
``eco/demapper_cluster_connections.tsv``.

Verification of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked cluster testbench and release 1.2's directed testbench pass on the
patched RTL and on both revised netlists, with only their expected revision
values changed. The revision testbench
(``tb/release_1_3/demapper_cluster_revision_tb.sv``) has six runs:

========================  ===============================================================
Run                       Checks
========================  ===============================================================
status_after_ring_reset   STATUS of the eight partition nodes and the top node after
                          ``ring_rst_n``: [11:8] = 2, every other bit as specified
status_during_reset       the same reads while ``rst_n`` is held asserted
status_write_ones         a write of 0x0F00 to every STATUS, then a read: [11:8] still 2,
                          and the sticky bits, set beforehand, not cleared
idcode_after_trst         IDCODE after a ``trst_n`` pulse: version 2, part 0x5D31,
                          manufacturer strap, bit 0 = 1
idcode_after_tms_reset    IDCODE after Test-Logic-Reset by five TCK with TMS high
idcode_paused_shift       an IDCODE shift paused in Pause-DR and resumed, the same 32 bits
========================  ===============================================================

``make RELEASE=1.3 revision-bench`` runs it on the patched RTL, where every
run must pass, and ``revision-bench-fails`` on release 1.2's RTL, where every
run must fail on the revision's values alone. The unit testbenches of the
TAP and of both register nodes likewise pass on the patched RTL and fail on
release 1.2's (``revision-unit-benches``, ``revision-unit-benches-fails``).

``connection-list`` compares each level's revised netlist with its start and
fails unless the difference is exactly the connection list, and
``connection-list-fails`` requires a list without its last line to fail.
``start-identity`` compares the partition's start (netlist, DEF, database,
extraction, chain table and the start's views) with release 1.1's block,
and ``revision-start-fails`` requires the start check to fail on a changed
DEF. The top's equivalence proofs of release 1.2 run on the revised routed
netlist and on the new synthesis, both against the patched RTL.

Ring reset (release 1.4)
------------------------

Release 1.4 is release 1.2's design (release 1.1's partition and release
1.2's top) with the ring reset behaviour of sections Control ring and
Partition node, laid out anew at both levels with release 1.2's floorplans,
scripts and settings. The change is in the ring node and the partition node,
which every release shares:

=========================  ==================================================
Module                     Change
=========================  ==================================================
``ring_node``              the word position is kept through the ring reset,
                           and the data word of a command word dropped in
                           reset is dropped too
``partition_registers``    the row, data and direction words of a memory
                           access keep their values through the ring reset
                           and take their defaults in the first ``ring_clk``
                           cycle after it, the request toggle is cleared
                           from the reset's second cycle, ring writes are
                           ignored in every cycle of the reset, and
                           MEM_RDATA keeps the last word read through writes
=========================  ==================================================

Releases 1.0 to 1.3 are built at their own commits, which the README gives.

Verification of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's directed testbench has three runs of the ring reset:

==================  ==================================================================
Run                 Checks
==================  ==================================================================
ring_reset_release  accesses back to back from the release of ``ring_rst_n``, the
                    first command word on the last edge before the rise or on one of
                    the first three after it, at five phases of the rise, with random
                    data words of which most name a node with bit 10 clear: the
                    accesses sampled in reset are lost whole,
                    every later one is performed, and every register of the nine
                    nodes reads as written
ring_reset_memory   ``ring_rst_n`` (40 ns) in every ``clk`` cycle from 0 to 32 after
                    the data word of a MEM_CMD write of a held W row, a read of a W
                    row in use and a write and a read of a spare row, with the stream
                    at full rate and the LLRs compared: W row 0 and the accessed row
                    are read back, the accessed row with its old or its new word
mem_rdata_kept      MEM_RDATA after a completed, a refused and a cut write (the last
                    read's word), after an aborted read and after ``ring_rst_n`` (0),
                    and 0 while BUSY is set
==================  ==================================================================

``make ring-reset-bench`` runs them on the RTL, where each must pass, and
``make ring-reset-bench-fails`` on copies of the two files before the change,
made in the build folder by a committed patch, where each must fail on its
own check and on nothing else. The partition node's unit testbench checks
the same behaviour on the module alone (``unit-partition-registers``) and
fails on the copies before the change (``unit-partition-registers-fails``).
It also asserts the ring reset at 40 lead times, spread over one ``clk``
period, ahead of a ``ring_clk`` edge that follows a completed access, with
its model of the ``clk`` side's reset synchronizer resolving the first
capture a cycle late, and checks that the access is not issued again and
that W row 0 is unchanged. With the request toggle cleared at the reset's
first edge (the form at 66c08a4) 19 of the 40 repeat the access, and the
RTL passes all 40.

The unit testbenches of the top's TAP, register node, spine head and reset
synchronizer run with the other unit testbenches (``make unit-benches``, or
``unit-top-benches`` alone). ``unit-top-benches-fails`` runs each of them on
a copy of its unit with the one fault that ``tests/unit/top/faults.txt``
gives, and passes only when each of those runs fails.
