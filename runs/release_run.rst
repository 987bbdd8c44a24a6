Release run
===========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit
6b20deb, with an empty build folder, on 15 cores. It synthesized and laid
out both levels to GDS, ran the sign-off command on each and then every one
of the project's own checks. Both levels end ``SIGNOFF PASS``, and every
project check passes and fails on its damaged input. It took 2.5
hours (23:20 to 01:49), of which the top's sign-off took 91 minutes, most of
them in its DRC sample.

The run follows the cluster third pass with one change: the top's core now
stands one row (0.27 um) inside the die at the north and south edges. With
the core on the die's edge, the rails on its edge, the grid's M5 straps and
its M3 fill had reached up to 23 nm beyond the outline, and the abstract's
obstructions with them. The merged GDS's top cell now ends exactly on the
1,348.11 x 223.56 um outline. The partition is unchanged, and its layout
repeats the partition third pass to the last figure.

.. image:: pictures/release_route.png
   :width: 900

Sign-off
--------

::

    SIGNOFF PASS demapper_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
          setup/func/SS pass 0.001083 ns (at least 0), scan_in[3] to u_detector.priors_hold[109]$_DFFE_PP_/SI
          hold/func/FF pass 0.005861 ns (at least 0), scan_in[0] to ...gen_layer[5].gen_inner.u_layer.child_metric[23]/SI
          drop/VDD pass 0.26886 % (at most 0.4); drop/VSS pass 0.29257 % (at most 0.4)
    SIGNOFF PASS demapper_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
          setup/func/SS pass 0.03777 ns (at least 0), eq_data[66] to u_head.input_data[66]$_DFF_P_/D
          output_setup/shift/SS pass 0.29374 ns (at least 0), gen_partition[4].u_partition/scan_out[4] to scan_out[4]
          hold/func/FF pass 0.010514 ns (at least 0), u_tap.u_bist_status.shift_value[72] to ...shift_value[71]/D
          drop/VDD pass 1.7274 % (at most 2); drop/VSS pass 1.7276 % (at most 2)
          levels demapper_partition pass build/signoff/demapper_partition/report.json says PASS
          the deck ran on 621 of the die's 3105 windows; 1780002 markers lie in 17 rules that stock blocks break too

The record check is not applicable in a run that records; the figures went
to ``runs/signoff.csv``. The partition's figures equal those recorded at
its third pass.

=========================  ==================  ==================
Figure                     Partition           Cluster (top)
=========================  ==================  ==================
setup slack, SS            +1.1 ps             +37.8 ps
hold slack, FF             +5.9 ps             +10.5 ps
clock-pin slew, TT         31.6 ps             32.6 ps
placed cells               71,054              28,756
utilization                51.5%               center region
power (workload, TT)       88.4 mW             717 mW
static drop VDD, VSS       0.27%, 0.29%        1.73%, 1.73%
lines, branches covered    99.5%, 99.1%        99.7%, 99.6%
mutants caught             86.7%, 95%          86.7%, 85%
=========================  ==================  ==================

The top holds 993 cells more than the third pass's layout of the same RTL,
2,681 of them hold buffers against 2,298 in the second pass. The floorplan
was the only input that changed, so the difference is the spread of
placement, tree and repair between two floorplans. Setup in the top gained
8 ps and hold lost 3.7 ps.

Project checks
--------------

===================================  ==========================================  ========
Check                                Figure                                      Result
===================================  ==========================================  ========
scan shift, partition                8 chains of 1,687 to 1,694 as described     pass
scan shift, cluster                  8 chains of 14,010 to 14,065 at 9 points    pass
BIST from the TAP, cluster netlist   IDCODE 0x15d31b47, bypass 1, done 0xff,     pass
                                     0 of 80 macros failed
four-state after each reset          8 partition, 4 cluster control outputs      pass
                                     never unknown
partition utilization                51.5%                                       pass
channels, north channel              3.96 to 4.01 um, 9.77 um                    pass
outline ratio                        6.030 to 1                                  pass
SLVT share                           0% at both levels                           pass
chain spread                         0.41% partition, 0.39% cluster              pass
clock-pin slew, top                  50.6 ps at SS, 36.5 ps at TT (60 ps)        pass
flat timing, 5 modes, SS and FF      setup +22.3 ps (shift +194.5 ps), hold      pass
                                     +9.7 ps
drop at 1.25 x power, summed         VDD 1.343%, VSS 1.460% (3%)                 pass
===================================  ==========================================  ========

Each check also ran on its damaged input and failed there, and the last line
of the run reads ``0 failed``. Functional power is the higher at both levels
in the drop analysis (88.7 mW against 38.7 mW in shift for a partition,
719 mW against 315 mW for the cluster).

Not run or not applicable: antenna (the kit has no rules), faults (none
listed), rebuilt (no committed view). The DRC deck ran on a sample of the
windows at both levels (71 of 352 in the partition, 621 of 3,105 in the
cluster); the others were not checked, and the memories have no layout.

Drop in both modes
------------------

The drop check later took shift as a figure of its own (commit 0692b8e).
``make ir-125`` and ``make ir-125-fails`` then ran alone on this run's routed
layouts and workload activity, at two threads, with nothing else rebuilt.
The power analysis of both levels and the four solves took 53 s, and the
damaged inputs 60 s. The functional figures repeat those of the run above.

::

    PASS func VDD: 1.343 % against 3.00 % (partition 0.298 % + cluster at its pins 1.046 %; cluster worst 1.046 %)
    PASS func VSS: 1.460 % against 3.00 % (partition 0.278 % + cluster at its pins 1.182 %; cluster worst 1.182 %)
    PASS shift VDD: 0.706 % against 3.00 % (partition 0.250 % + cluster at its pins 0.456 %; cluster worst 0.456 %)
    PASS shift VSS: 0.762 % against 3.00 % (partition 0.247 % + cluster at its pins 0.516 %; cluster worst 0.516 %)
    activity: scan shift, 0.5 transitions a cycle of clk (10000 ps) on 13530 flip-flop, 10 latch and 832 macro outputs and on 392 inputs (scan_en and test_mode included, although the mode holds them)
    clocks: clk 10000 ps, ring_clk 10000 ps, every tree switching each period up to its 1480 clock gates, whose outputs take the activity propagated from their enables

===============  ====================  ====================
Figure           Before (higher mode)  Both modes
===============  ====================  ====================
func VDD, VSS    1.343%, 1.460%        1.343%, 1.460%
shift VDD, VSS   not solved            0.706%, 0.762%
partition power  88.66 mW (func)       88.66 mW, 38.68 mW
cluster power    718.74 mW (func)      718.74 mW, 315.18 mW
===============  ====================  ====================

The partition's shift drop is highest in its logic (at 48.6, 58.6 um) and
not at the memories, because shift power lies in the flip-flops and the
logic behind them. Per milliwatt it is about twice the functional drop.

Every damaged input failed. The partition fed on the southern tenth of its
straps failed all four figures (86.9% and 86.7% in func, 31.1% and 31.1% in
shift). The top without its three middle bump columns failed func (4.20% and
4.22%) and passed shift (2.04% and 1.98%). Scan shift at the functional
clock period (888.9 ps on ``clk`` and ``ring_clk``, 248.2 mW a partition
and 2,049 mW for the cluster) failed shift alone, at 4.79% and 5.25%, while
func passed at 1.343% and 1.460%. The top's power with the partition's
activity covered only 5.9% of the top's pins and stopped.

The activity does not follow the mode's case analysis, which the analysis
of the partition in shift showed in a trial outside the check. The input
buffer of ``scan_en`` switched, and three clock gates' outputs switched 0.75
to 1.25 times a cycle where the full clock gives 2. Holding ``scan_en`` and
``test_mode`` at 1 took the partition's shift power by Liberty from 22.2 mW
to 21.2 mW, and every gated branch at the full clock then brought it to
21.8 mW, 0.4 mW below the check's figure. The check keeps its activity and
states it in its report. The trial did not cover the top.
