Release 1.4, second release run
===============================

The second release run of release 1.4 followed the change of the
partition's ECO stage, which since 0dc3ed3 repairs hold only where a scene
misses its hold margin (run record: release 1.4). One ``make signoff
SIGNOFF_ARGS=--record`` ran from a clean clone at 6861132 with an empty
build folder. Its two sign-off steps ran from 17:09 to 22:12 UTC, with
every synthesis and layout step at six threads and the sign-off at eight
(partition) and four (cluster). A
test layout of the same commit in another tree and a CI run shared the
machine during parts of it::

    SIGNOFF PASS demapper_partition-1.4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_cluster-1.4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 50 project checks then ran as the last step of ``make signoff``, from
22:12 to 22:29, and every one passed, each damaged input seen to fail::

    PASS handoff-timing-fails
    0 failed

The same 50 checks had also been run by hand in the clone from 20:52 to
21:20, beside the top's DRC, as the same loop, and all 50 passed there too.
The hand-off set's manifest is ``release_1_4_second_run_manifest.rst``.
The lock check passed in the clone, which had the lock folder beside it.

The run repeated the layouts built earlier in another tree from the same
commit at the same thread count: the final DEF and netlist of each level
have equal SHA-256 sums.

Utilization and hold
--------------------

The ECO stage read the worst hold end of the routed partition at +10.2 ps
after its setup repair, against its margin of 8 ps, and repaired no hold::

    eco: worst hold 10.1948 ps after the setup repair meets the margin, so hold is not repaired
    partition utilization                    51.9%            at most 52.0%                      PASS  (9607 um2 of cells, 131 um2 of taps and 5535 um2 of macros in a core of 147.150 x 199.800 um)

The partition's sign-off reads hold +4.9 ps at FF, and flat timing of both
levels +10.0 ps, where the first run read +5.1 and +11.5 ps with the 673
padded endpoints. The worst flat hold path runs inside a partition's
search unit.

The partition's timing views changed with its layout, so the top was laid
out anew on them. Its clock tree step inserted 1,142 hold buffers, where
the first run's inserted 1,015.

Sign-off excerpts
-----------------

From each level's report::

    demapper_partition-1.4 setup/func/SS   0.015712 ns (at least 0), scan_in[2] to u_detector.u_search.gen_layer[3].gen_inner.u_layer.u_list.list_metric[15]$_DFF_P_/SI
    demapper_partition-1.4 hold/func/FF    0.004903 ns (at least 0), scan_in[3] to u_detector.priors_hold[122]$_DFFE_PP_/SI
    demapper_partition-1.4 drop/VDD        0.26643 % (at most 0.4), 1.87 mV at u_covariance.u_bank[4].u_macro (100.8, 186.768)
    demapper_partition-1.4 drop/VSS        0.294 % (at most 0.4), 2.06 mV at u_covariance.u_bank[4].u_macro (100.8, 186.768)
    demapper_partition-1.4 mutants all     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    demapper_cluster-1.4 setup/func/SS     0.041084 ns (at least 0), u_matrix.step_delay[41]$_DFF_P_/QN to u_matrix.u_column1.pivot_second[18]$_DFFE_PP_/D
    demapper_cluster-1.4 hold/func/FF      0.012548 ns (at least 0), u_matrix.u_root_first.root[12]$_DFF_P_/QN to u_matrix.u_root_first.root[14]$_DFF_P_/SI
    demapper_cluster-1.4 drop/VDD          1.7636 % (at most 2), 12.3 mV at gen_partition[2].u_partition (386.319, 102.936)
    demapper_cluster-1.4 drop/VSS          1.713 % (at most 2), 12 mV at gen_partition[5].u_partition (880.809, 103.632)
    demapper_cluster-1.4 mutants all       90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
    demapper_cluster-1.4 mutants control   95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The partition's worst hold end is the budgeted path from ``scan_in[3]``,
and DRC ran on 63 of the partition's 315 windows and 559 of the cluster's
2,794, with stock markers only.

Release 1.4's two release runs
------------------------------

=================================================  ======================  ======================
Figure                                             First run, 9d2ca22      Second run, 6861132
=================================================  ======================  ======================
partition cells, synthesis / placed                47,277 / 62,181         47,277 / 61,508
partition utilization (layout check)               52.1%                   51.9%
partition setup / hold (sign-off)                  +12.1 / +5.1 ps         +15.7 / +4.9 ps
partition power, workload                          86.45 mW                86.42 mW
partition drop, VDD / VSS (sign-off)               0.27 / 0.29%            0.27 / 0.29%
partition chains                                   1,348 to 1,356          1,348 to 1,356
top cells, synthesis / placed                      16,186 / 21,656         16,186 / 22,210
top setup / hold (sign-off)                        +40.7 / +13.3 ps        +41.1 / +12.5 ps
flat timing, setup / hold / shift setup            +30.9 / +11.5 / +229.6  +30.9 / +10.0 / +235.0
cluster power, workload                            699.3 mW                699.7 mW
top drop, VDD / VSS (sign-off)                     1.76 / 1.71%            1.76 / 1.71%
drop at 1.25 x power, func VDD / VSS               1.39 / 1.25%            1.39 / 1.25%
drop at 1.25 x power, shift VDD / VSS              0.69 / 0.67%            0.69 / 0.67%
cluster chains                                     11,162 to 11,226        11,162 to 11,226
top clock-pin slew, TT / SS                        39.4 / 53.7 ps          35.3 / 51.1 ps
hand-off timing views, worst difference            2.5 ps                  2.7 ps (within 1%)
mutants caught, partition (all, control)           86.7%, 100%             86.7%, 100%
mutants caught, cluster (all, control)             90.0%, 95%              90.0%, 95%
coverage, lines and branches, both levels          100%, 100%              100%, 100%
=================================================  ======================  ======================

Checks added after the run
--------------------------

Two later commits add project checks that this run did not make. Neither
changes the RTL, the constraints or the layout scripts (``git diff 6861132
-- rtl constraints flow/demapper_partition flow/demapper_cluster`` is
empty). They were run in the working tree on the same RTL:

- the unit testbenches of the top's TAP, register node, spine head and
  reset synchronizer (``unit-top-benches``), which pass 491, 1,162, 4,119
  and 8 checks, and their copies with one fault each
  (``unit-top-benches-fails``), which fail 4, 46, 206 and 2;
- the partition node's unit testbench with the ring reset asserted at 40
  lead times ahead of a ``ring_clk`` edge and the ``clk`` side's reset
  synchronizer modelled resolving a cycle late. The RTL passes all 40. The
  form at 66c08a4, which cleared the request toggle at the reset's first
  edge, repeats the access in 19 of them, and the copies before the mend
  fail 77 checks of the testbench (34 before the new test).

What was not checked or stayed weak
-----------------------------------

- CI took 22 minutes 50 seconds at d8a3653 from a clean clone, beside this
  run's cluster sign-off, against the aim of 20 (23 passed, 0 failed). No
  run was timed alone.
- By the locked testbench alone the cluster's draw catches 25 of 30
  mutants (83.3%), under the 85% that binds at ``signoff run --release``,
  and the directed testbench brings it to 27 of 30.
- ``ring_reset_memory`` catches the zero write of W row 0 in 4 of its 165
  cuts on the RTL before the fix, all in partition 0, and only by the read
  back of W row 0.
- The request toggle's race is shown only under the testbench's model of
  a synchronizer that resolves one cycle late, not with metastability.
- Release 1.2's directed testbench has a run of its own, ``reset_ring``,
  that fails in the simulator with "llr_valid 0, expected 1 (input beat
  8595, latency 85)" at 42,847.3 ns. It shares the locked cluster
  testbench's reset code, and this is the same line, time and beat as that
  testbench's failure in the event simulator, whose cause is a race of the
  testbench on a ``clk`` edge (run record: cluster run reset_ring in the
  event simulator). The run is in no sign-off list, and the race was not
  taken out of the directed testbench.
- IDCODE and STATUS read as in release 1.2.
- The pins were placed anew, with their own pin table.
- The DRC deck samples windows, and the memories have no layout.

Pictures
--------

``pictures/release_1_4_second_run_route.png`` (the routed cluster) and
``pictures/release_1_4_second_run_partition.png`` (the routed partition)
were drawn from this run's final DEFs by ``make cluster-route-picture`` and
``make partition-route-picture``.
