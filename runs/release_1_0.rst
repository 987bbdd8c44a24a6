Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit
3280aaa, with an empty build folder, on 15 cores. It synthesized both levels,
laid them out with their spare cells, ran each level's ECO stage, streamed
both to GDS, ran the sign-off command on each, built the hand-off set and
ran every one of the project's own checks. Both levels end ``SIGNOFF PASS``
in all five modes with the outline goals passing, and every project check
passes and fails on its damaged input. It took 2 hours and 37 minutes (03:32 to
06:09), of which the top's sign-off took 90 minutes.

The layouts are those of the closure pass: the routed DEF, netlist,
parasitics and spare lists of both levels are the same files, and the GDS
are the same layouts (KLayout's stream compare finds no difference; their
bytes differ in the date records). The ECO
stage found nothing to repair at either level and kept the routed layouts.

.. image:: pictures/release_1_0_route.png
   :width: 900

.. image:: pictures/release_1_0_partition.png
   :width: 320

Sign-off
--------

::

    SIGNOFF PASS demapper_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
          setup/func/SS pass 0.013183 ns (at least 0), scan_in[7] to u_detector.u_search.u_shared.level_prior[0][5]$_DFF_P_/SI
          hold/func/FF pass 0.006323 ns (at least 0), scan_in[3] to u_detector.priors_hold[109]$_DFFE_PP_/SI
          drop/VDD pass 0.26886 % (at most 0.4); drop/VSS pass 0.29257 % (at most 0.4)
          goals die_area_um2 pass 33606 (at most 33650)
          the deck ran on 71 of the die's 352 windows; 89544 markers lie in 12 rules that stock blocks break too
    SIGNOFF PASS demapper_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
          setup/func/SS pass 0.038444 ns (at least 0), u_matrix.u_column2.scaling_first$_DFF_P_/QN to u_matrix.u_column2.partial_a[35]$_DFFE_PP_/D
          output_setup/shift/SS pass 0.25334 ns (at least 0), gen_partition[4].u_partition/scan_out[2] to scan_out[2]
          hold/func/FF pass 0.014 ns (at least 0), u_registers.loading[9]$_DFFE_PP_/QN to u_registers.loading[3]$_DFFE_PP_/SI
          drop/VDD pass 1.7397 % (at most 2); drop/VSS pass 1.7399 % (at most 2)
          goals die_area_um2 pass 3.0138e+05 (at most 3.015e+05); bench_llr_vectors_per_cycle pass 2 (at least 2)
          levels demapper_partition pass build/signoff/demapper_partition/report.json says PASS
          the deck ran on 621 of the die's 3105 windows; 1783079 markers lie in 16 rules that stock blocks break too

=========================  ==================  ==================
Figure                     Partition           Cluster (top)
=========================  ==================  ==================
setup slack, SS            +13.2 ps            +38.4 ps
hold slack, FF             +6.3 ps             +14.0 ps
scan_out setup, shift, SS  +2,344 ps           +253.3 ps
clock-pin slew, TT         31.2 ps             31.7 ps
placed cells               71,975              28,179
cell area                  11,348 um2          4,177 um2
utilization                51.9%               center region
die area (goal)            33,606 um2          301,383 um2
power (workload, TT)       89.1 mW             722 mW
static drop VDD, VSS       0.27%, 0.29%        1.74%, 1.74%
lines, branches covered    99.5%, 99.1%        99.7%, 99.6%
mutants caught             86.7%, 95%          86.7%, 85%
=========================  ==================  ==================

Against the release run at 6b20deb, the partition gained 921 cells (928 of
them spares, with the tree and repair of the new placement), and the top
lost 577 despite its 336 spares, because its hold repair needed fewer
buffers after the new placement. The partition's worst setup end is still
a scan input timed at speed, now with +13.2 ps against +1.1 ps.

The record check is not applicable in a run that records. The figures went
to ``runs/signoff.csv``.

Worst paths
-----------

The worst ends of both sign-off runs are given above: a scan input timed at
speed in the partition, a step of the matrix pipeline in the top for setup
and a register of the top node for hold. The layouts are those of the
closure pass, so the worst path inside each unit is that of its record: the
search at +11.0 ps and the matrix pipeline at +30.9 ps at the slow corner,
the whitener at +14.0 ps, the covariance accumulator at +31.1 ps, and the
spine hops and head with 177 ps and more.

Project checks
--------------

===================================  ==========================================  ========
Check                                Figure                                      Result
===================================  ==========================================  ========
scan shift, partition                8 chains of 1,687 to 1,694 as described     pass
scan shift, cluster                  8 chains of 14,010 to 14,065 at 9 points,   pass
                                     as the hand-off's chain table gives them
BIST from the TAP, cluster netlist   done 0xff, 0 of 80 macros failed, every     pass
                                     register length as described
four-state after each reset          8 partition, 4 cluster control outputs      pass
                                     never unknown
partition utilization                51.9%                                       pass
channels, north channel              3.96 to 4.01 um, 9.77 um                    pass
outline ratio                        6.030 to 1                                  pass
SLVT share                           0% at both levels                           pass
chain spread                         0.41% partition, 0.39% cluster              pass
clock-pin slew, top                  50.7 ps at SS, 40.5 ps at TT (60 ps)        pass
flat timing, 5 modes, SS and FF      setup +17.4 ps (shift +158.3 ps), hold      pass
                                     +7.3 ps
drop at 1.25 x functional power      VDD 1.351%, VSS 1.468% (3%)                 pass
drop at 1.25 x shift power           VDD 0.677%, VSS 0.769% (3%)                 pass
hand-off manifest                    35 files                                    pass
hand-off timing views                15 modes and corners, worst 2.8 ps within   pass
                                     its limit
hand-off abstract                    16 of 16 figures                            pass
hand-off constraints                 45 of 45 figures, 0.000 ps                  pass
===================================  ==========================================  ========

Each check also ran on its damaged input and failed there, and the last line
of the run reads ``0 failed``.

::

    PASS func VDD: 1.351 % against 3.00 % (partition 0.298 % + cluster at its pins 1.053 %; cluster worst 1.053 %)
    PASS func VSS: 1.468 % against 3.00 % (partition 0.278 % + cluster at its pins 1.190 %; cluster worst 1.190 %)
    PASS shift VDD: 0.677 % against 3.00 % (partition 0.218 % + cluster at its pins 0.459 %; cluster worst 0.459 %)
    PASS shift VSS: 0.769 % against 3.00 % (partition 0.250 % + cluster at its pins 0.519 %; cluster worst 0.519 %)
    view func SS: 467 ports, 911 arcs, worst difference 2.3 ps at ring_out_data[1] early ring_clk rise PASS
    handoff lef: 0 of 16 figures failed
    handoff sdc: 0 of 45 figures failed

The shift figures assume the specification's random fill: 0.5 transitions a
cycle of the 10 ns shift clock on every flip-flop, latch and memory output
and on every input, ``scan_en`` and ``test_mode`` included although the
mode holds them (review row 44).

Hand-off set
------------

The set holds 35 files: the GDS and abstract, Liberty views of func, shift
and capture at SS, TT and FF, the constraints of every mode at every
corner, the netlists and SPEF of both levels, the chain table, the
instruction description and its BSDL fragment. Its manifest, written by
``flow/demapper_cluster/manifest.py`` from this run's set, is in
``release_1_0_manifest.rst`` beside this record. The uncommitted change that
the manifest names is ``runs/signoff.csv``, which the run itself had just
written. A set built from the working tree at the same commit for the
closure pass has the same SHA-256 for every file but the GDS, whose date
records differ.

Not run or not applicable
-------------------------

Antenna (the kit has no rules), faults (none listed) and rebuilt (no
committed view) are not applicable at either level. The DRC deck ran on a
sample of the windows at both levels (71 of 352 in the partition, 621 of
3,105 in the cluster). The other windows were not checked, and the
memories have no layout.
