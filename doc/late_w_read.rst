Second read of the W row
========================

In release 1.1 the detector takes the W terms of samples 2 and 3 (W_22,
W_33 and the real and imaginary parts of W_20, W_21, W_30, W_31 and W_32,
192 bits) from a second read of the vector's W row. Release 1.0 carried
them from the start cycle through hops 0 to 5 of the vector delay lines.
The second read lands in a register of its own, which stands for hop 6,
and from phase 29 on the terms travel through release 1.0's hops 7 to 14
unchanged. The priors, the terms of samples 0 and 1, the whole row for the
whitener and the tag keep release 1.0's path. The LLRs, the latency, the
partition's ports and its function at every mode are those of release 1.0.

Memory port
-----------

The coefficient memory has one port. For a vector that starts the detector
in cycle S it is used as follows:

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
any of the three load cycles gives the same values from phase 29 on.

The port serves, in this order of priority, the first reads, the second
read, a pending coefficient write and a ring access. The row of the second
read is ``{pair, parity}``: the pair comes from hop 5 of the tag line, which
holds the vector from phase 23 to phase 26, and the parity from the fetch's
register of that pair (section Ring writes). No row address travels with
the vector.

Starts are at least four cycles apart, but they are not on a fixed
four-cycle frame, because a partition takes every fourth valid beat and
the stream may have gaps. A second read at a fixed phase would therefore
meet the first reads of a later vector whenever the two starts are 25 or
26 cycles apart (for phase 24). The three cycles always hold one without a
first read, because the first reads of two vectors lie in two pairs of
adjacent cycles at least four cycles apart. Second reads of two vectors are
at least two cycles apart and never meet.

The bounds below were checked by enumerating every start pattern from
8 cycles before to 48 cycles after a vector A, with the next vector of A's
pair at 32 to 44 cycles after A or later (59,641,995 patterns):

==========================================================  ==========
Bound                                                       Result
==========================================================  ==========
second read found within S + 24 to S + 26                    always
longest run of consecutive read cycles                       3
free cycles between A's second read and the W read of the    2 or more
next vector of A's pair
==========================================================  ==========

Because no more than three reads follow each other, a coefficient write
waits at most four cycles after the last beat of its packet, one cycle
more than in release 1.0. The coefficient deadline of 96 cycles (section
Coefficient deadline of the specification) keeps its assertion in every
run of the cluster testbench.

Choice of the read phase
~~~~~~~~~~~~~~~~~~~~~~~~

A second read can land only in a hop that no layer reads before the
latest load cycle. The target of layer 3 reads hop 7 of the sample 2 row
from phase 30, so a read that lands in hop 7 must come exactly in phase 28,
which the gaps of the stream rule out. Landing in hop 7 in phases 29 to 31
serves W_22, W_33 and the sample 3 row only, and saves 7 x 128 = 896
register bits. Landing in hop 6 in phases 25 to 27 serves all four lines
and saves 6 x 192 = 1,152 bits, and an earlier hop saves less.

Ring writes
-----------

A ring write to a W row between the two reads of a vector of that row
would give the vector the old row in its first read and the new row in its
second. The memory therefore holds a ring write to row r (r < 16) while
``row_busy[r]`` is set. Ring reads and writes of rows 16 to 63 are never
held.

The fetch keeps one busy flag and one parity per pair. The first W read
of a vector sets the flag of its pair and stores its parity, and the second
read clears the flag, so ``row_busy[2 k + q]`` is the flag of pair k while
its parity is q. One flag per pair covers every vector in flight, because
vectors of one pair come at least 32 cycles apart (one slot of the
rotation) and a vector's second read comes at most 27 cycles after its
first.

A held write lands after the second read of the vector A that holds it,
so both of A's reads see the old row, as release 1.0's vector saw it in
its single read in S - 1. Between A's second read and the first read of
the next vector of A's pair there are at least two cycles without a read,
so the write lands before that vector even if a coefficient write takes
one of them, and the next vector sees the new row in both reads. A held
write thus acts exactly as the same write sent a few cycles later, and
every vector gets the LLRs of the row that its first read saw.

A write that is not held lands within seven cycles of its request (at
most three reads in a row and one coefficient write). A write that is held
by A was requested at most seven cycles before A's start, and A's second
read and two further free cycles come by S + 31, so a ring write waits at
most 38 cycles. This needs no more than one coefficient write during the
wait, which holds since windows of a partition close at least 384 beats
apart.

The clk side of a MEM_CMD write can thus take up to 34 ns longer than in
release 1.0, and BUSY of such a write can last up to seven ``ring_clk``
cycles beyond the eight given in the section Partition node of the
specification. This happens only for a write of a W row that a vector is
reading at that time.

Coefficient writes never meet a busy row: the W row of window parity q is
rewritten by the matrix pipeline about 2,000 cycles after the last vector
of that window has read it.

Assertions
----------

==============================  ==================  ======================================================
Assertion                       Module              Checks
==============================  ==================  ======================================================
``start_spacing``               soft_detector       starts at least four cycles apart
``late_in_time``                soft_detector       second read data in phase 25, 26 or 27
``late_owned``                  soft_detector       no second read data outside those phases
``first_read_pairs``            coefficient_fetch   no prior read in the W read cycle of the vector before
``late_wait_bound``             coefficient_fetch   second read waits at most two cycles
``late_for_busy_pair``          coefficient_fetch   second read only for a pair between its reads
``one_vector_per_pair``         coefficient_fetch   no first W read while its pair is busy
``busy_row_coefficient_write``  coefficient_memory  no coefficient write to a busy row
``busy_row_ring_write``         coefficient_memory  no ring write to a busy row
``ring_wait_bound``             coefficient_memory  a ring access waits at most 38 cycles
``coefficient_in_time``         frame_schedule      coefficient write within 96 cycles of the close
==============================  ==================  ======================================================

Ports
-----

The partition's ports are unchanged. These ports are added inside it:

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

Registers
---------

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
