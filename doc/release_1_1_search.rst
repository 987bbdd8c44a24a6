K-best search of release 1.1
============================

Release 1.1 of the partition holds the K-best search and the LLR former in
fewer cells with the function, ports and schedule of release 1.0. The LLRs
are equal bit for bit to the reference model at CANDIDATES = 2, and the
search still accepts a vector every four cycles with the layer schedule of
the specification (section K-best search). The changed units are in
``rtl/release_1_1`` under release 1.0's module names and ports, and
``rtl/release_1_1/partition.f`` lists the partition with them. The
coefficient delays, ``kbest_search``, ``soft_detector`` and the whitener are
those of release 1.0.

Best survivor
-------------

Every layer carries its metrics relative to its best survivor, so survivor 0
always has the metric 0. Each layer drives that metric as a constant in
place of a register and a subtractor. The next layer has no base register
for parent 0, and the children of parent 0 have the metric ``cost + prior``,
at most 65,520 + 255 = 65,775, which needs no saturation. The children of the
other parents keep the base register, the three-input sum and the
saturation at 131,071.

Survivor lists
--------------

A list holds K entries and the sort stage KEEP = min(K, 2P) entries, where P
is the number of parents (1 at the root, K elsewhere).

============================  ===================  ========================
Field                         Bits                 Held in
============================  ===================  ========================
metric                        17                   each sorted and listed
                                                   entry
parent rank                   log2(P), none at     each sorted and listed
                              the root             entry
batch (level index bits 2:1)  2                    once for the sorted
                                                   entries, in each listed
                                                   entry
level index bit 0             1                    each sorted and listed
                                                   entry
valid flag                    1                    each listed entry, only
                                                   where KEEP < K
============================  ===================  ========================

The ``list_parent`` port keeps its three bits, with zeros above the rank.
Where KEEP >= K the first merge of a vector fills the list, so an entry is
valid in every merge but the first. The rank of a child within its batch
takes log2(2P) bits.

Target units
------------

The target of a real part (formed in layers 1, 3 and 5) adds the term of
the survivor's own level, so its unit holds that coefficient and adds ``2n``
times it per survivor. The target of an imaginary part (formed in layers 2,
4 and 6) has no such term. Its unit holds no coefficient, ignores
``chosen_coefficient`` and ``chosen_level``, and a survivor's target is the
value of its parent, clamped.

At K = 2 the four cycles of a vector give each parent two cycles, so the
units of the imaginary parts form each value in two halves, each with half
of the products. The second half is added to the value register that the
first half loaded. The cycles count from the start of the layer that forms
the target.

=====  ===================================  =============================
Cycle  Value register                       Levels of the parent from
=====  ===================================  =============================
+3     value 0 = z minus the first half     the previous layer's survivor 0
+4     value 0 minus the second half        the levels this layer holds
+5     value 1 = z minus the first half     the levels this layer holds
+6     value 1 minus the second half        the levels this layer holds
+7     targets of both survivors formed     (none)
       and clamped
=====  ===================================  =============================

The previous layer's survivor levels hold from +0 to +3, the levels that the
layer holds from +4 to +7, and the coefficient and z delays from +3 to +6.
A first half can wrap in 23 bits, which the second half undoes because the
value itself fits. The units of the real parts keep one parent a cycle
(parent 0 in +3, parent 1 in +4), because splitting them made them larger
in synthesis. At K of 3 or more every unit keeps the schedule of release
1.0.

LLR former
----------

A distance of 128 or more clamps the LLR on either side, so the former
takes each candidate's metric as its seven low bits and a flag for the rest.
Both rounded magnitudes, ``(d + 7) >> 3`` and ``d >> 3``, are formed once
for each candidate and shared by the six bits of the sample.

Widths
------

Each width below is the smallest that holds its value over the full input
range. The bench cases are those of the detector unit bench, 4,000 random
vectors (seed 1) and the directed set. The largest values in them come from
``tests/unit/detector/search_bounds.py``, which fails where a value exceeds
its bound, and for the error, the cost and the carried target from its
counts of saturated errors and clamped targets.

===========================  =====  =====  ==========  ==========  =========
Value                        1.0    1.1    Bound       Bench       Argument
                             bits   bits               cases
===========================  =====  =====  ==========  ==========  =========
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
===========================  =====  =====  ==========  ==========  =========

(a) ``|W_ii| <= 32,768`` and ``|a| <= 7``. The stepped products of a layer
are exact in 19 bits for the four batches, and the register wraps only in
cycles whose children no merge takes.

(b) Layers 0 and 1 take Re z_0 and Im z_0, which the whitener rounds from the
single product ``W_00 y_0`` of at most 2^22, so ``|z_0| <= 262,144`` and the
difference is at most 262,144 + 229,376. The two upper bits of z_0 are then
read by nothing, and synthesis removes them from the whitener's output
registers and from the delay of Im z_0 (8 registers of release 1.0's units).

(c) A carried target is clamped to 262,143, so the difference is at most
262,143 + 229,376 and takes 20 bits.

(d) The error is saturated to -8,191..8,191, and ``8,191^2 >> 10`` is 65,520.
Both widths sit at their bounds.

(e) Every child of the best parent has a metric of at most 65,775, which
needs 17 bits, so the metric sits at its bound (specification, K-best
search).

(f) ``|z_i| <= 7 x 2^22 / 16 = 1,835,008`` and the interference of three
earlier samples is at most ``3 x 2 x 32,768 x 7 = 1,376,256``, so a target is
at most 3,211,264 and fits 23 bits. The value of a real part's target lacks
the survivor's term of at most ``2 x 32,768 x 7 = 458,752`` and stays below
2^22 as well, so the value sits at its bound of 23 bits.

(g) The clamp must stay at or above 229,376 + 8,191 = 237,567, which needs
19 bits, so the carried target sits at its bound.

Size
----

Synthesis of the partition at the slow corner, with every module kept apart
and every register kept, gives these counts.

==========================  ========  ========  ======  =========  =========
Unit                        1.0       1.1       Change  Registers  Registers
                            cells     cells               1.0        1.1
==========================  ========  ========  ======  =========  =========
kbest_root                  1,374     1,276     -98     180        161
kbest_shared                1,944     1,684     -260    310        274
kbest_layer, layer 2        2,523     2,258     -265    300        264
kbest_layer, layer 3        2,512     2,291     -221    312        276
kbest_layer, layer 4        2,593     2,370     -223    324        288
kbest_layer, layer 5        2,574     2,356     -218    336        300
kbest_layer, layer 6        2,598     2,406     -192    348        312
kbest_layer, layer 7        2,558     2,399     -159    343        324
survivor_list, root         429       326       -103    94         78
survivor_list, seven others 4,361     4,081     -280    658        574
target_unit, layer 1        984       1,045     +61     107        105
target_unit, layer 2        1,159     609       -550    110        86
target_unit, layer 3        1,397     1,435     +38     113        111
target_unit, layer 4        1,425     755       -670    116        86
target_unit, layer 5        1,628     1,735     +107    119        117
target_unit, layer 6        1,756     956       -800    122        86
llr_former                  624       465       -159    122        122
search units                32,439    28,447    -3,992  4,014      3,564
other units                 27,189    27,248    +59
partition                   59,720    55,711    -4,009  13,530     13,072
==========================  ========  ========  ======  =========  =========

The other units are those of release 1.0. Between runs of the same synthesis
on different search units they moved by up to 520 cells, and so did the
target units of the real parts, whose changes are a duplicate round counter
and the width of the survivors' sums. The figures of a unit are therefore
good to about 100 cells, and those of the partition to about 500.

Verification
------------

The detector unit bench compares every LLR word with the model. Release 1.1
runs it from its own file list, ``tests/unit/detector/detector_1_1.f``.

=================================================  ==========  ============
Cases                                              K           Vectors
=================================================  ==========  ============
random, seed 1                                     2 to 6      4,000
random, seeds 2 and 3                              2           20,000 each
random, seed 2, reset after vector 7,000           2           20,000
directed                                           2 to 6      202
=================================================  ==========  ============

The directed cases (``tests/unit/detector/directed_cases.py``) hold ties of
every child, ties of level pairs and of equal errors, saturated errors and
metrics above 131,071, targets beyond the clamp, rows and samples at the
corners of their formats, each off-diagonal term of W alone, and final
distances from 0 to 255 around the LLR clamp. Over them the search reaches
160 children above 131,071, 100 carried targets beyond the clamp and 1,208
layers with a tie across the last survivor.

The cluster bench runs all ten tests on release 1.1 in Verilator and in the
event simulator, with release 1.0's bench and cases. In the event simulator
``reset_ring`` reports one error (``llr_valid`` 0 at 42,847.3 ns) on release
1.0 and release 1.1 alike, and passes in Verilator on both.

