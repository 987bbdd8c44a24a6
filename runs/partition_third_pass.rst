Partition third pass
====================

The partition was synthesized and routed again, on the outline and grid of
the second pass, so that the sign-off's register-by-register comparison with
the RTL can pair every register. The whole sign-off ran on it at commit
40fe871 and is recorded in ``runs/signoff.csv``. A first run at 246b460 was
stopped when the testbench changed the way it enters and leaves test mode
(run record: cluster second pass), since the bench is an input of the
partition's run too. Every partition run is now
pinned to four threads, and ``make partition-gds`` at that count gave a DEF
equal byte for byte to the one of the trial that chose the settings.

.. image:: pictures/partition_third_route.png
   :width: 300

Cause
-----

Synthesis neither removed nor moved a register of the merge lists. The
register record lists 13,530 kept and 29 removed (12 of the BIST engine's
issue address and 17 of the last layer's survivor metric), none of them in
a list, and the D pins of the netlist's ``sorted_*``, ``list_*`` and
``child_metric`` registers read exactly the registers that the RTL names.
The fault was in the names. The sign-off's RTL reader flattens an unpacked
array that is assigned whole into one vector with element 0 at the top
(``sorted_metric[33:0]``), while synthesis named the registers by element
(``sorted_metric[1][16]``), so 1,116 netlist registers had no namesake. The
check pairs such registers by their behavior in random cycles, and the
random cycles never move the search: a short simulation of the partition
alone with random inputs, the resets held inactive after 16 cycles, gave
no detector start in 8 runs of 20,000 cycles, because the detector starts
only after 224 rotations (7,168 valid beats) with no new frame start. The
registers left without a partner made every list register that reads them
count as differing, and the same cause stopped the earlier trial with the
lists under ``[[retimed]]``.

Settings
--------

Each setting was synthesized, and the promising ones routed and compared by
the sign-off's rtl check alone (``--only rtl``). Synthesis figures, against
55,429 cells, 14,071.7 um2 and a worst slack of -219.6 ps before:

=====================================  ========  =========  ========  =============================
Setting                                Cells     Area um2   Slack ps  rtl check on the routed netlist
=====================================  ========  =========  ========  =============================
A: arrays named by one index over the  55,564    14,077.2   -252.2    254 of 13,773 registers differ
whole array, as the RTL reader does
A without keeping equal registers, or  51,980,   n/a        n/a       not routed: registers that the
with other power-up or name rules      52,753                         RTL keeps apart are joined
A with the whole register list         70,731    15,190.7   n/a       not routed: clock gating lost
F: A with the element names of five    56,126    14,155.7   -242.0    17 differ, all through
arrays whose rows A joins                                             ``u_root.error``
G: F and ``u_root.error``              56,126    14,155.7   -242.0    passes
=====================================  ========  =========  ========  =============================

G is the partition's setting: ``SYNTH_FLAT_ARRAYS`` and the register list
``flow/demapper_partition/register_names.txt`` (881 bits of six arrays),
which ``make partition-register-names`` writes from a synthesis with
element names. It costs 1.3% of the cells and 0.6% of the area, and 880
listed bits lose their clock gates (1,480 gates against 1,560). The
equivalence checker proved the placed netlist equal to the RTL in 37 s,
with its reference written under the same names.

Sign-off
--------

The run ends ``SIGNOFF PASS``: all 27 checks that apply passed, among them
rtl, equiv, bench, coverage (99.5% of lines, 99.1% of branches), gatesim
from random starts, crossings, DRC, LVS, power, ir, slack, clocks and
mutants:

::

    PASS  rtl          7 of 7 items passed; registers 12376 of 13535 proved, random 0 differences
                       in 64 random runs of 20000 cycles
          note: not a full proof: 1159 of 42262 compare points rest on 20000 random cycles
    PASS  slack        90 of 90 items passed
          setup/func/SS pass 0.001083 ns, scan_in[3] to u_detector.priors_hold[109]$_DFFE_PP_/SI
          hold/func/FF  pass 0.005861 ns, scan_in[0] to ...gen_layer[5].gen_inner.u_layer.child_metric[23]$_DFF_P_/SI
    PASS  clocks       slew/func/TT pass 31.598 ps (at most 60); port_skew/func/SS/clk pass 0.019824 ns
    PASS  ir           drop/VDD pass 0.26886 % (at most 0.4), drop/VSS pass 0.29257 % (at most 0.4)
    PASS  mutants      26 of 30 caught (86.7%), control 19 of 20 (95%)
    PASS  drc          the deck ran on 71 of the die's 352 windows; 89683 markers in 13 stock rules
    SIGNOFF PASS demapper_partition: 27 passed

==========================  ================  ================
Figure                      Second pass       Third pass
==========================  ================  ================
synthesized cells           55,419            56,116
placed cells                69,931            71,054
cell area                   11,092 um2        11,232 um2
utilization                 51.1%             51.5%
setup slack, SS             +8.6 ps           +1.1 ps
hold slack, FF              +5.9 ps           +5.9 ps
clock-pin slew, TT          31.4 ps           31.6 ps
power (workload)            87.1 mW           88.4 mW
static drop VDD, VSS        0.27%, 0.29%      0.27%, 0.29%
chains                      1,683 to 1,697    1,687 to 1,694
registers that differ       368               0
==========================  ================  ================

The worst paths at both corners are the scan inputs into the first
flip-flop of each chain, which the partition's own constraints time at
speed. The layout's hold repair, which works with 15 ps of margin on these
inputs, left six of them short of that margin (the worst by 14 ps in its own
view), because a hold buffer there would have taken setup slack; the
sign-off finds +5.9 ps. The DRC deck ran on a sample of windows, and the
memories, which have no layout, were taken as their LEF pins.

Weakness
--------

The rtl check passes with 1,159 of 42,262 compare points resting on its
random cycles, and 767 of those lie in the search, which the random cycles
do not start (see Cause), so for those points the check's random part
shows little. The equivalence checker's proof of the placed netlist against
the RTL covers them in full, and the sign-off's equiv check proves the
final netlist equal to the synthesized one.

Not run or not applicable: antenna (the kit has no rules), levels and goals
(not applicable to a partition), faults (none listed).
