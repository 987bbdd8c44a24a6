Partition second pass
=====================

The partition was taken to GDS a second time on the outline of the section
Core size of the specification (die 158.76 x 211.68 um, core 156.60 x
209.52 um), with M5 straps at 1.08 um, the covariance read row registered
before its 20-bit addition, and the equalizing delay written as plain
registers. The full sign-off ran on it in all five modes three times: at
commit 2ca4934, again after the pending list was brought up to date, and
last at commit 593eaff, after the RTL assertions were made to wait for the
first reset (the layout gives the same figures in all three, since synthesis does not
see the assertions). The figures below are those of the last run, which is
recorded in ``runs/signoff.csv``.

.. image:: pictures/partition_route.png
   :width: 300

Sign-off
--------

The last run ends ``SIGNOFF OPEN``: 26 checks passed, among them bench,
coverage (99.5% of lines, 99.1% of branches), gatesim from random starts,
equivalence, structure, crossings, placement, routing, DRC, LVS, power, ir,
electrical, clocks, slack, sdc, constrained, exceptions and mutants, and the
register-by-register comparison with the RTL stays open:

::

    PASS  slack        90 of 90 items passed
          setup/func/SS pass 0.008623 ns (at least 0), scan_in[4] to u_detector.u_search.u_row_3.stored[0][50]$_DFFE_PP_/SI
          hold/func/FF  pass 0.005867 ns
    PASS  clocks       40 of 40 items passed
          slew/func/TT pass 31.36 ps (at most 60); port_skew/func/SS/clk pass 0.022403 ns (at most 0.044445)
    PASS  ir           drop/VDD pass 0.26886 % (at most 0.4), drop/VSS pass 0.29257 % (at most 0.4)
    PASS  mutants      26 of 30 caught (86.7%), control 19 of 20 (95%)
    OPEN  rtl          368 of 13380 registers' next states differ from the RTL: u_detector.u_search.gen_layer[2]
                       .gen_inner.u_layer.u_list.list_level[1], ...
    SIGNOFF OPEN demapper_partition (not signed off): 26 passed; open: rtl

The DRC deck ran on 71 of the die's 352 windows, and the memories, which
have no layout, were taken as their LEF pins. The first of the three runs
failed on the rows of the pending list whose
misses had gone (slack, clocks, ir, coverage, record), which were then
removed.

Figures
-------

========================  ================  ================  ==================
Figure                    First pass        Second pass       Target
========================  ================  ================  ==================
die (um)                  122.2 x 162.0     158.76 x 211.68   52% utilization
placed cells              70,942            69,931
cell area                 10,985 um2        11,092 um2
utilization               86.6%             51.1%             52%
setup slack, SS           -120 ps           +8.6 ps           0
hold slack, FF            +2.5 ps           +5.9 ps           0
clock latency, skew       275 ps, 111 ps    294 ps, 43 ps
clock-pin slew, TT        180 ps            31 ps             60 ps
power (workload)          86.1 mW           87.1 mW           estimate
static drop VDD, VSS      0.56%             0.27%, 0.29%      0.4% share
router markers            0                 0                 0
chains                    1,644 to 1,656    1,683 to 1,697    within 2%
registers that differ     538               368               listed as moved
========================  ================  ================  ==================

Power and drop rest on the SRAMs' typical-only timing views and the
specification's power estimates, so they are estimates.

Diagnosis
---------

The outline carries the factor of 2.3 between the planned and the
synthesized cell count, and utilization lands at 51.1%. The clock-pin slew and
port skew misses of the first pass do not recur on this layout. The drop
halved, with the M5 straps at twice their density and the power spread over
a core 1.7 times larger. The scan input paths are
the worst at speed because a hold buffer, placed for the 15 ps of margin on
the scan inputs, sits on each of them; they still meet.

The registers that differ all lie in the merge lists of the K-best search,
whose level, parent and metric registers synthesis moves and shares even
under its keep policy. Listed as moved registers in a trial run of the rtl
check alone, they stopped it with an error, because its random cycles
changed none of the 577 registers behind them (the search moves only on
aligned vectors). The list was taken back, and the item stays open with the
reason that the check cannot follow these registers. The equivalence
checker proves the placed netlist equal to the RTL, and sign-off's equiv
check proves the final netlist equal to the synthesized one.

Not run or not applicable: antenna (the kit has no rules), levels and goals
(not applicable to a partition), faults (none listed).
