Release 1.1 partition units
===========================

Release 1.1 of the partition holds fewer cells than release 1.0 and keeps its
function exactly: the same ports, clocks, modes, macros, memory test, TAP, ring
and scan, the same 85 cycles from ``eq_data`` to ``llr_data`` and LLRs equal
bit for bit to the reference model at CANDIDATES = 2. Six units change their
inner schedule. Each keeps its module name and its ports, and its source in
``rtl/release_1_1`` replaces the one of release 1.0 in the file lists
``rtl/release_1_1/demapper_partition.files`` (synthesis, in the order of the
design description) and ``rtl/release_1_1/demapper_cluster_bench.files``
(cluster testbench). Every other unit is that of release 1.0.

The units follow the specification, sections Partition datapath to LLR
former, except where this manual says otherwise. Cycles count from T, the
cycle in which a vector is on the partition's lane register.

Covariance accumulator
----------------------

The accumulator sums the 16 terms of an update into the row in four slices,
one per cycle, with four lanes. Slice s holds terms 4s to 4s + 3, which are
bits ``[80 s + 79 : 80 s]`` of the row and beat s of the window sum. Each lane
forms one term from two products of residual components and adds it to its
20 bits of the row slice.

=====  =================  =================  =================  =================
Lane   Slice 0            Slice 1            Slice 2            Slice 3
=====  =================  =================  =================  =================
0      R_00               Re R_10            Re R_21            Re R_31
1      R_11               Im R_10            Im R_21            Im R_31
2      R_22               Re R_20            Re R_30            Re R_32
3      R_33               Im R_20            Im R_30            Im R_32
=====  =================  =================  =================  =================

The residual is copied into the accumulator when the window positions are
known, and the row, once read, stays on the macro outputs until the next read.
Both therefore hold from T + 3 to T + 6, because reads of the accumulator come
at least four cycles apart, and no row or term register is needed:

===============  ==============================================================
Cycle            Step
===============  ==============================================================
T + 2            residual and window position held, row read (except on the
                 first update of a window)
T + 3 to T + 6   slice s summed and registered in T + 3 + s
T + 4            macro 0 written
T + 5            macro 1 written
T + 6            macro 2 written
T + 7            macros 3 and 4 written
T + 4 to T + 7   own sum beats 0 to 3 to the spine stage
T + 5 to T + 8   sum beats 0 to 3 on ``sum_out_*``
===============  ==============================================================

A macro is written as soon as its 64 bits are summed. The upper 48 bits of
each slice are kept for one cycle, so the word of macro m is made of the
current slice and the one before it:

=====  ==========================================
Macro  Write data
=====  ==========================================
0      ``slice_data[63:0]``
1      ``{slice_data[47:0], slice_carry[47:32]}``
2      ``{slice_data[31:0], slice_carry[47:16]}``
3      ``{slice_data[15:0], slice_carry[47:0]}``
4      ``slice_data[79:16]``
=====  ==========================================

The registers of the unit:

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

The sum beats leave one cycle earlier than in release 1.0. They are spaced as
before, because every partition moves by the same cycle, and the coefficient
watch of the frame schedule still counts from the close, so the write of the
coefficients comes one cycle earlier within the same limit of
``T + 95 - h``.

A new marker can bring a vector less than four cycles after the vector before
it. Such a vector is the first of its pair since the marker, so it is the
first update of window 0, whose sum is never sent and whose row is written
anew by the first update of window 2. The accumulator drops it, and the
assertion ``dropped_update`` fails if a dropped update is not a first one or
closes its window. The later updates of window 0 of that pair then hold no
defined sum, and none of them is ever sent.

Window buffer
-------------

The old word stays on the outputs of its bank until that bank is read again,
at the earliest four cycles later, so the old vector is selected from the
bank outputs by the bank of the read (``read_bank``) and taken by the
detector in T + 4 without a register of its own. A vector that comes two
cycles after the one before it, which only happens after a new marker, reads
nothing: it is the first of its pair since the marker and never starts the
detector, and its read would replace the word that the detector takes in the
next cycle. Its write is made as before. The assertion ``skipped_read``
fails if such a vector has an index other than 0.

Whitener
--------

Each of the eight multipliers holds one coefficient term in steps 0 and 1 and
one in steps 2 and 3. The terms are paired so that six multipliers take their
sample from one pair of components, and the imaginary parts that enter a real
output with a minus sign sit on multipliers that always feed the same sum:

==========  ============  ============  ===========  =======  ===========
Multiplier  Steps 0, 1    Steps 2, 3    Samples      Sum      Negated in
==========  ============  ============  ===========  =======  ===========
0           W_00          Im W_10       y_0          small    step 2
1           Re W_30       Re W_10       y_0          both
2           W_33          W_11          y_3, y_1     both
3           Im W_30       Im W_20       y_0          large    steps 0, 2
4           Im W_31       Im W_21       y_1          large    steps 0, 2
5           Re W_31       Re W_21       y_1          large
6           Re W_32       W_22          y_2          large
7           Im W_32       Re W_20       y_2, y_0     large    step 0
==========  ============  ============  ===========  =======  ===========

A negated product enters its sum inverted, and its carry joins the rounding
constant, which is therefore 8 plus the number of negated products of the
sum:

====  =========  =========
Step  Small sum  Large sum
====  =========  =========
0     8          11
1     8          8
2     9          10
3     8          8
====  =========  =========

The components of z are formed in the same steps and cycles as in release
1.0.

Equalizing delay
----------------

The LLR former writes its four samples in the four cycles before
``out_valid``, one each, and the next vector overwrites them in the same
order, so the last two samples (``llr[119:60]``) and the tag stay on the
detector outputs for at least two cycles after ``out_valid``. The unit takes
these bits into one entry two cycles after ``in_valid``, after the word before
has left, and keeps the two entries only for the first two samples. The split
is the parameter ``STEADY_LOW`` (60). With a delay of 2 the steady bits are
taken from the detector outputs directly. The assertion ``steady_input``
fails if the steady bits change within the two cycles.

Frame schedule
--------------

The slot stage keeps the outcomes of the window comparisons, made as the beat
is taken, in place of the phases, the epoch parities and the offsets that
they compare: ``slot_first``, ``slot_parity``, ``slot_close`` and
``slot_old_parity`` give ``window_first``, ``window_parity``,
``window_close`` and ``old_parity`` one cycle later.

Memory test
-----------

Every word of the march is all zeros or all ones, so the engine checks a read
word by its AND when ones are expected and by its OR when zeros are expected.
The ten copies of the issue address hold its complement
(``issue_address_inverted``), so that the inverted output of the library's
flip-flop drives the macro ports directly.

Units left as they are
----------------------

The residual former keeps its register, because the lane holds a vector for
one cycle only and the accumulator's own copy covers only T + 3 to T + 6. The
spine stage, the partition registers, the coefficient fetch, the coefficient
memory and the detector outside the whitener are those of release 1.0.

A complex product in three real multiplications does not pay in the whitener.
Step 0 needs eight products (Re z_0 and Re z_3) whatever the form, because a
real part needs two of the three, and the shared product of each
off-diagonal term would have to be held for the imaginary step. Seven
multipliers of 17 x 8 or 16 x 9 bits hold about as many partial products as
eight of 16 x 8, and the sums of their operands and the held products would
be added.

Verification
------------

=================================================  ==============================
Testbench (file list, top)                         Checks
=================================================  ==============================
``tests/unit/partition/demapper_partition_1_1.f``  slots, window buffer accesses,
``demapper_partition_1_1_tb``                      covariance reads and macro
                                                   writes, sum beats, detector
                                                   starts and LLRs of partitions
                                                   0, 3, 5 and 6 (one at each
                                                   hop) against its own model of
                                                   the schedule
``tests/unit/detector/whitener.f``                 every z component in the
``whitener_tb``                                    cycles the search takes it,
                                                   against the reference model
``tests/unit/detector/detector_1_1.f``             LLRs of the detector against
``detector_tb``                                    the reference model
``tests/unit/memory/bist_engine_1_1.f``            the memory test with injected
``bist_engine_tb``                                 faults
``rtl/release_1_1/demapper_cluster_bench.files``   the ten runs of the cluster
``demapper_cluster_tb``                            testbench
=================================================  ==============================

The whitener testbench reads the cases that
``tests/unit/detector/generate_whitener_cases.py`` writes, and the detector
testbench those of ``tests/unit/detector/generate_cases.py``, from the folder
given by ``+cases=``. The tools that run each step are named in the tool
layer's own description.
