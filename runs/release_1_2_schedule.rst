Release 1.2 schedule
====================

The spacing of sums at the matrix pipeline and the margin of the
coefficient deadline were derived from the RTL and then seen in bench runs
(specification, sections Spacing at the matrix pipeline and Coefficient
deadline). All runs below are on release 1.2's RTL.

``make RELEASE=1.2 sum-spacing`` enumerates every sum of three frames after
an alignment, with the close offset and hop from the package and each
register stage found in its module (6 + 2 h cycles from the close beat)::

    gaps over 3 frames (192 sums, 191 gaps)
        65 cycles    21  between pair indices
        31 cycles    48  within a pair index
        35 cycles    48  within a pair index
        61 cycles    24  within a pair index
        63 cycles    24  within a pair index
        67 cycles    24  within a pair index
        33 cycles     2  wrap to the next frame
    least gap under 20 random patterns of invalid beats and stops: 32 cycles
    PASS sum spacing: minimum 31 cycles (partition 0 pair 0 to partition 1 pair 0), at least 31 required

``sum-spacing-fails`` moves partition 0's sums one cycle later, and the
script then fails with "minimum 30 cycles".

``make RELEASE=1.2 deadline-margin`` reads L = 47 from the pipeline's RTL
and gives a margin of 82 - 3 h - L cycles, 23 at hop 4::

      L   hop 1  hop 2  hop 3  hop 4
      47     32     29     26     23
    margin = 82 - 3 h - L; the largest L that leaves 2 cycles at every hop is 68, set by hop 4
    PASS coefficient deadline: least margin 23 cycles at L = 47, at least 2 required

``deadline-margin-fails`` sets L = 69, and the script fails with a margin of
one cycle.

``make RELEASE=1.2 schedule-runs`` ran nine of the cluster testbench's runs
in the event simulator under a monitor that reads the bench through
hierarchical names and drives nothing (``tap`` streams no data and is left
out). Every sum came at its enumerated cycle and every coefficient packet
and write at its derived cycle::

    monitor .../workload.log: 148 sums in 1 alignments, 0 off the enumeration, arrivals in the order of their beats, least gap 31 cycles
    monitor .../bubbles.log: 228 sums in 1 alignments, 0 off the enumeration, arrivals in the order of their beats, least gap 37 cycles
    monitor .../reset_core.log: 209 sums in 87 alignments, 0 off the enumeration, arrivals in the order of their beats, least gap 31 cycles
    monitor .../bubbles.log: 0 off the derivation; hop 1 57 writes, least slack 32, longest wait 3, hop 2 57 writes, least slack 29, longest wait 3, hop 3 57 writes, least slack 26, longest wait 3, hop 4 57 writes, least slack 23, longest wait 3

The other runs gave a least gap of 31 cycles and writes that waited at most
two cycles. In ``bubbles`` every write waited the full three cycles, and
the least slack at hop 4 was 23 cycles, the derived margin. The RTL's
deadline assertion (``coefficient_in_time``) fired in no run. The monitor
prints the bench's own verdict without judging it: eight runs print BENCH
PASS and ``reset_ring`` prints ``BENCH FAIL 1 errors``, the testbench's race
on a ``clk`` edge in this simulator (run record: cluster run reset_ring in
the event simulator). The sign-off's bench check runs all ten in Verilator.
