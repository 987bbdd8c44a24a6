Release 1.1 partition units, sizes and tests
============================================

The partition's units outside the K-best search were sized at the rate of one
vector every four cycles. The covariance accumulator registered 32 products,
16 terms, a 320-bit row and a 320-bit write word for one update per vector
and summed all 16 terms at once, so it is now summed in four slices from
values that already hold still for four cycles. The memory test compared each
read bit with an XOR, where the march only ever writes all-zeros and all-ones
words. The equalizing delay, the window buffer and the frame schedule held
values in registers that their sources already hold, or held operands where
only the outcome of a comparison is used. The whitener was already at the
floor of eight multipliers for 32 real products in four cycles, and its
operand selects and negations were regrouped. The design of each unit is
given in the specification, section Area recovery (release 1.1). The
regrouped whitener was not taken into release 1.1, which keeps release
1.0's whitener.

Counted and measured savings
----------------------------

Each lever was counted from the per-unit table of release 1.0 (out-of-context
synthesis with the hierarchy kept) before it was built, with the registers and
selects that it adds. The measured figures come from the same synthesis on
the file list of release 1.1, and from a flat synthesis with the same
settings, in which each lever in turn was taken back to release 1.0.

=======================  =====================  ====================  ======================
Lever                    Counted                Measured, per module  Measured, flat
                                                (cells)               (cells, um2)
=======================  =====================  ====================  ======================
covariance accumulator   -972 registers, about  5,005 to 1,808        -3,294, -568.9
                         -2,250 cells
memory test              about -500 (compare),  1,418 to 818          -587, -63.8
                         -80 (address copies)
equalizing delay         -66 registers, about   717 to 547            -148, -78.4
                         -137 cells
window buffer            -61 registers, about   453 to 322            +223, -11.3
                         -65 cells
frame schedule           -28 registers, about   455 to 412            -323, -59.3
                         -30 cells
whitener                 about -140 cells       5,192 to 4,977        +306, +12.0
=======================  =====================  ====================  ======================

Taking one lever back moves the flat synthesis by up to about 300 cells
through its timing alone, so the flat figures of the small levers lie within
that spread. Synthesis of the whitener alone gives 4,975 cells with 15 ps to
spare for release 1.0 and 4,630 cells with 5 ps to spare for release 1.1, and
of the memory test alone 1,942 and 1,696 cells.

Levers counted and not built:

- a complex product in three real multiplications in the whitener: step 0
  still needs eight products, and seven wider multipliers with their operand
  sums and held products come to about 200 cells more;
- the complement held in the spine stage's inward registers: -149 cells and
  -2.0 um2 in the flat synthesis, a change at the partition's ports for
  little area;
- the complement held in the whitener's z registers: -181 cells in synthesis
  of the whitener alone but +114 in the flat synthesis, where the search takes
  the complement of z;
- the residual former, whose register is needed because the lane holds a
  vector for one cycle.

Partition
---------

===========================  ========  =========  ==========  ==========
Synthesis                    Release   Cells      Registers   Area (um2)
===========================  ========  =========  ==========  ==========
hierarchy kept, per module   1.0       59,720     13,530      14,331.6
                             1.1       55,169     12,399      13,647.0
flat                         1.0       55,429     13,530      14,071.7
                             1.1       51,859     12,399      13,461.1
===========================  ========  =========  ==========  ==========

The units of release 1.1 in the synthesis with the hierarchy kept:

=======================  ===============  ===============  =================
Module                   Cells, 1.0       Cells, 1.1       Registers
=======================  ===============  ===============  =================
covariance_accumulator   5,005            1,808            1,163 to 191
whitener                 5,192            4,977            380 to 376
bist_engine              1,418            818              169 to 169
equalizing_delay         717              547              265 to 199
window_buffer            453              322              139 to 78
frame_schedule           455              412              113 to 85
=======================  ===============  ===============  =================

The other modules moved by -340 cells in all, and the partition's top by
+145, with the synthesis's timing. By the synthesis's estimate of the layout,
the flat partition misses the 889 ps clock by 23 ps in release 1.0 and by
7 ps in release 1.1, in both on the port path of ``reset_out_n``; the notes
are kept with the tool layer's log excerpts. The worst path between registers
is a target unit of the search at -16.1 ps in release 1.0 and at +12.2 ps in
release 1.1, with the whitener at +16.7 ps. No layout was run, so the slacks
of the closure pass are not yet known for release 1.1.

Tests
-----

=====================================  =========================================  ==========
Testbench                              Figures                                    Result
=====================================  =========================================  ==========
partition, release 1.1                 partitions 0, 3, 5, 6: 6,406 to 6,408      pass
                                       vectors, 168 to 172 sum beats, 1,028 to
                                       1,031 detector starts, 1,009 to 1,013 LLR
                                       vectors each; one dropped update and one
                                       skipped read after the second marker in
                                       partitions 0 and 5
whitener                               4,000 vectors, 44,000 components, 0        pass
                                       errors (release 1.0's whitener passes the
                                       same cases, a rounding constant off by
                                       one gives 203 errors)
detector, release 1.1                  4,000 vectors at CANDIDATES 2 and 4, and   pass
                                       3,999 with a reset at vector 1,500
memory test, release 1.1               60 faults injected, 400 passed, 0 failed   pass
cluster, Verilator                     10 runs, every run's LLRs                  10 pass
cluster, event simulator               9 runs pass; ``reset_ring`` fails with     9 pass,
                                       ``llr_valid 0, expected 1 (input beat      1 miss
                                       8595, latency 85)``, as it does on
                                       release 1.0's RTL
=====================================  =========================================  ==========

In the partition testbench's sweep of the coefficient return, one write per
partition that came exactly one cycle late in release 1.0 now comes in time
(partition 0: 38 in time and 5 late before, 39 and 4 now), because the sum
beats leave one cycle earlier and the watch still counts from the close.

Not checked
-----------

- layout, the closure pass and the sign-off of release 1.1;
- equivalence of a netlist of release 1.1 with its RTL, the scan shift and
  four-state netlist runs and the memory test from the TAP on a netlist;
- the flow's list of arrays kept apart, which names ``u_covariance.term``,
  and its list of register names, both of release 1.0.
