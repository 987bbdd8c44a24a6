Release 1.1
===========

``make RELEASE=1.1 signoff SIGNOFF_ARGS=--record`` ran from a clean clone at
commit 7fb0480, with an empty build folder, on 15 cores shared with release
1.0's sign-off after the edit and with continuous integration. It
synthesized both levels of the derivative, laid them out with their spare
cells, ran each level's ECO stage, streamed both to GDS, ran the sign-off
command on each under the names ``demapper_partition-1.1`` and
``demapper_cluster-1.1``, built the hand-off set with its pin and bump
tables and ran every one of the project's own checks. Both levels end
``SIGNOFF PASS`` in all five modes with the outline goals passing, and every
project check passes and fails on its damaged input. It took 2 hours and
43 minutes (12:33 to 15:16), of which the top's sign-off took about 95 minutes.

The layouts are those built from the working tree at the same commit: the
routed DEF, netlist and parasitics of both levels are the same files. The
partition's ECO stage repaired four scenes (setup from +8.4 to +14.6 ps) and
the top's found nothing to repair (run record: release 1.1 first layout).

.. image:: pictures/release_1_1_route.png
   :width: 900

.. image:: pictures/release_1_1_partition.png
   :width: 320

Sign-off
--------

::

    SIGNOFF PASS demapper_partition-1.1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup/func/SS pass 0.019789 ns (at least 0), scan_in[5] to u_detector.u_search.late_terms[135]$_DFFE_PP_/SI
      output_setup/shift/SS pass 2.3478 ns (at least 0), scan_lockup_5_end/Q to scan_out[5]
      hold/func/FF pass 0.001877 ns (at least 0), scan_in[6] to u_detector.u_whitener.product[4][19]$_DFF_P_/SI
      drop/VDD pass 0.26643 % (at most 0.4), 1.87 mV at u_covariance.u_bank[4].u_macro (100.8, 186.768)
      drop/VSS pass 0.294 % (at most 0.4), 2.06 mV at u_covariance.u_bank[4].u_macro (100.8, 186.768)
      die_area_um2 pass 30155 (at most 33650)
      the deck ran on 63 of the die's 315 windows; --seed draws others
    SIGNOFF PASS demapper_cluster-1.1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      setup/func/SS pass 0.035249 ns (at least 0), eq_data[89] to u_head.input_data[89]$_DFF_P_/D
      output_setup/shift/SS pass 0.27498 ns (at least 0), gen_partition[4].u_partition/scan_out[0] to scan_out[0]
      hold/func/FF pass 0.014017 ns (at least 0), u_matrix.held10[10]$_DFFE_PP_/QN to u_matrix.u_column1.inverse10[32]$_DFFE_PP_/SI
      drop/VDD pass 1.7501 % (at most 2), 12.3 mV at gen_partition[6].u_partition (1039.55, 102.936)
      drop/VSS pass 1.7231 % (at most 2), 12.1 mV at gen_partition[4].u_partition (732.921, 103.632)
      die_area_um2 pass 2.7211e+05 (at most 3.015e+05)
      bench_llr_vectors_per_cycle pass 2 (at least 2)
      demapper_partition pass build/signoff/demapper_partition-1.1/report.json says PASS
      the deck ran on 564 of the die's 2816 windows; --seed draws others

Release 1.0 against release 1.1
-------------------------------

Figures of the sign-off command's report of each release's run (release
1.0 at 3280aaa, release 1.1 at 7fb0480), except where a project check is
named.

==============================  ==================  ==================  ==================  ==================
Figure                          Partition 1.0       Partition 1.1       Top 1.0             Top 1.1
==============================  ==================  ==================  ==================  ==================
cells, synthesis                56,116              47,510              20,882              20,882
registers, synthesis            13,530              10,811              n/a                 n/a
cells, placed                   71,975              61,455              28,179              29,755
cell area                       11,348 um2          9,423 um2           4,177 um2           4,297 um2
die area                        33,606 um2          30,155 um2          301,383 um2         272,113 um2
die                             158.76 x 211.68 um  149.31 x 201.96 um  1,348.11 x 223.56   1,272.51 x 213.84
utilization                     51.9%               51.3%               center region       center region
power, workload                 89.1 mW             85.7 mW             722 mW              696 mW
setup, SS, func/capture/bist/   +13.2 ps            +19.8 ps            +38.4 ps            +35.2 ps
tap
setup, SS, shift                +2,291 ps           +2,298 ps           +253.3 ps           +275.0 ps
hold, every mode                +6.3 ps             +1.9 ps             +14.0 ps            +14.0 ps
static drop VDD, VSS            0.27%, 0.29%        0.27%, 0.29%        1.74%, 1.74%        1.75%, 1.72%
chain lengths                   1,687 to 1,694      1,346 to 1,357      14,010 to 14,065    11,281 to 11,369
lines, branches covered         99.5%, 99.1%        99.6%, 99.2%        99.7%, 99.6%        99.8%, 99.6%
mutants caught                  86.7%, 95%          86.7%, 95%          86.7%, 85%          86.7%, 95%
==============================  ==================  ==================  ==================  ==================

The worst hold end of the partition is a scan input (``scan_in[6]`` into
``u_detector.u_whitener.product[4][19]``), timed against the port budget
of the scan inputs, and the worst setup end another (``scan_in[5]`` into
the second read's register ``late_terms``). Between registers the search
limits the partition and the matrix pipeline's input stage the top.
Cells and registers of each unit, from the synthesis that keeps modules
apart, are in the run record "release 1.1 first synthesis"; the RTL has not
changed since.

Project checks
--------------

``make signoff`` ended with ``0 failed``. Excerpts of the checks' own lines:

::

    eco report: 10 scenes timed before the repair, every figure a number
    PASS scan-shift-partition: chain lengths 1351 1351 1352 1346 1357 1349 1352 1351, 8 of 8 chains as described
    PASS scan-shift-cluster: chain lengths 11321 11321 11330 11281 11369 11306 11329 11322, 8 of 8 chains as described at all 9 points
    PASS bist-tap: BIST done 0xff, 0 of 80 macros failed
    flat func SS setup           wns 27.6 ps      flat func FF hold            wns 10.4 ps
    flat shift SS setup          wns 205.7 ps     flat shift FF hold           wns 10.4 ps
    PASS func VDD: 1.386 % against 3.00 % (partition 0.314 % + cluster at its pins 1.072 %)
    PASS func VSS: 1.239 % against 3.00 % (partition 0.286 % + cluster at its pins 0.953 %)
    PASS shift VDD: 0.689 % against 3.00 % (partition 0.223 % + cluster at its pins 0.466 %)
    PASS shift VSS: 0.627 % against 3.00 % (partition 0.213 % + cluster at its pins 0.415 %)
    view func TT: 467 ports, 911 arcs, worst difference 2.7 ps at ring_out_data[15] late ring_clk rise PASS
    handoff sdc: 0 of 45 figures failed
    handoff lef: 0 of 16 figures failed
    pin and bump tables: 467 pins (143 north, 253 south, 71 west), 52 VDD and 52 VSS pads

Each check also ran on its damaged input and failed there, as its ``-fails``
target requires, the ECO report check and the unit testbenches included.

Hand-off
--------

The set has release 1.0's 35 files and the two tables of the new outline,
37 in all (runs/release_1_1_manifest.rst, written by the release run's
``make cluster-manifest``; "with uncommitted changes" there is the run's own
runs/signoff.csv, which ``--record`` had rewritten). The pin table keeps
every port on release 1.0's edge and in its order. The bump table gives 52
VDD and 52 VSS pads at x = 11.255 + 50 i um and y = 31.92 + 50 j um.

What failed or was not checked
------------------------------

- The specification's estimates of 24,000 partition cells and 14,000 top
  cells are not met (signoff/pending, with the figures above and what
  limits them).
- The DRC deck ran on a sample of windows: 63 of the partition's 315 and
  564 of the cluster's 2,816. The memories have no layout.
- The partition's hold margin at FF is +1.9 ps at a scan input against its
  port budget; flat timing across both levels, with the real scan wiring,
  gives +10.4 ps.
- Release 1.0's cluster sign-off after the edit of the make files was not
  completed (run record: release 1.0 after the release variables).
