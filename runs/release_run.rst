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
four-state after each reset          8 partition and 4 cluster control outputs  pass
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
