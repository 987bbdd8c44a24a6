Release 1.1 mutants, coverage and unit testbenches
==================================================

The sign-off command's function checks were run on release 1.1 at both
levels, with the directed cluster testbench (runs ``w_row_write`` and
``w_row_sweep``) added as a further bench of each level. The unit
testbenches of the units that release 1.1 changes now run under make, and
join the project's checks.

Directed testbench
------------------

In its first form the ``w_row_write`` run followed the W rows by probes on
the coefficient fetch and the coefficient memory inside the partition. The
mutation check builds the bench on a flattened, mutated partition, where
those names no longer exist, and both levels stopped with the bench not
building:

::

    error run: the bench does not build: %Error: tb/demapper_cluster_directed_tb.sv:403:46:
    Can't find definition of 'u_fetch' in dotted scope/variable: 'dut.gen_partition__BRA__??__KET__.u_partition.u_fetch'

The run now judges the ring's W row writes from the ports alone. For each
partition, pair and window that a directed write reaches, a vector may give
the model's LLRs for the old row or for the ring's row, and once one vector
of that pair and window has given the ring's row every later one must give
it too. A vector whose two reads straddle the write gives the LLRs of
neither row and fails. The hold of the ring write is no longer counted,
because only the memory shows it.

==========================================  ==========================  ==========================
Figure of ``w_row_write`` (Verilator)       Probes inside the partition  Ports only
==========================================  ==========================  ==========================
ring writes of a W row                      16                          16
writes held behind a second read            11                          not seen
pairs and windows that took the ring's row  not counted                 16
LLR lanes from the ring's row               1,290                       769
LLR beats checked                           21,563                      21,563
==========================================  ==========================  ==========================

The 521 lanes between the two counts are lanes whose LLRs are the same for
both rows. With the hold taken out of a copy of the coefficient memory, and
the RTL assertions left out so that the run goes on, the new form fails on
nine lanes, as the first form did:

::

    ERROR 9939.8 ns: lane 1 LLRs 7c6318c6317bf918c5f18be317c5f1, expected 7c6318c6317bef18c5f18be317c5f1, beat 9457 (partition 5 pair 4)
    ...
    BENCH FAIL 9 errors in w_row_write

Coverage and mutants
--------------------

Commands, from the project's root:

::

    signoff run -j 4 signoff/demapper_partition.toml -D release=-1.1 \
      -D design=designs/demapper_partition_1_1.json -D release_settings=signoff/demapper_partition_1_1.toml \
      -D partition=build/release_1_1/demapper_partition \
      --only lock,design,bench,coverage,mutants --out build/bench_signoff/partition_1_1_d
    signoff run -j 4 signoff/demapper_cluster.toml -D release=-1.1 \
      -D design=designs/demapper_cluster_1_1.json -D release_settings=signoff/demapper_cluster_1_1.toml \
      -D partition_report=build/signoff/demapper_partition-1.1/report.json \
      --only lock,design,bench,coverage,mutants --out build/bench_signoff/cluster_1_1_d

The first run of each level (``w_row_write`` as the only further run) and
the last (with ``w_row_sweep``):

======================  =================  =================  =================  =================
Check                   Partition, first   Partition, last    Cluster, first     Cluster, last
======================  =================  =================  =================  =================
bench                   14 of 14 items     14 of 14 items     15 of 15 items     15 of 15 items
lines                   99.572%, 930 of    99.572%, 930 of    99.754%, 1,619     the same points
                        934                934                of 1,623
branches                99.241%, 392 of    99.241%, 392 of    99.641%, 833 of    the same points
                        395                395                836
mutants, all modules    26 of 30           26 of 30           25 of 30 (FAIL)    not finished
mutants, control logic  19 of 20           19 of 20           19 of 20           not finished
mutation check time     628 s              654 s              1,553 s            not finished
======================  =================  =================  =================  =================

The bars are 90% of lines and of branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic. The cluster's last run had not finished its
mutation check when this record was written. Its run of mutant 11 had
failed, as the table of survivors shows, so the cluster's draw reaches 26 of
30 if no other verdict moves. The partition's draw had two mutants proved
equivalent over all modules and one in control logic, and the cluster's
first draw four over all modules and two in control logic.

The cluster's only coverage exclusion is release 1.0's ``MATRIX_OVERRUN``.
The points that no run reaches are the saturated branch of a target unit
(``rtl/release_1_1/target_unit.sv`` lines 167 to 170) and one arm of a
select in the shared unit of the search (``rtl/release_1_1/kbest_shared.sv``
line 118).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 46 16

   * - No.
     - Mutant
     - Finding
     - Checked
   * - partition 3
     - covariance bank 0 ``ren`` stuck at 1 outside the memory test
     - the bank's word is used only by slice 0, in the cycle after the read
       that the update asks for, and the next update's read comes four
       cycles later at the earliest; the extra reads change the macro's
       output only in cycles where no slice takes it, and the memory test
       selects its own read enable
     - reasoned
   * - partition 4
     - bit 15 of a metric picked by the shared unit's survivor list inverted
       (rank 0, slot 3, the child of the second parent)
     - not equivalent; with the same change made in a copy of the unit,
       the detector unit testbench gives wrong LLRs for 665 of 4,000
       vectors, whose cases include the extreme rows and samples that the
       cluster testbench's cases do not reach
     - unit bench, run; no cluster case
   * - partition 9
     - equalizing delay ``odd_entry`` bit 52 inverted at its output
     - the inverted output feeds the entry's own hold path, so the stored
       bit flips in every cycle that the entry holds; the tap reads the
       entry 2, 4 or 6 cycles after it was written, an odd number of hold
       cycles, when the output shows the written value again, and a word
       can overwrite the entry only 8 cycles after the last write
     - reasoned
   * - partition 25
     - bit 1 of the status clear synchronizer stuck at 0
     - the bit clears ``LATE_COEFFICIENT``, which no stream can set,
       because the coefficient write of every window comes within its
       deadline (specification, section Coefficient deadline) and the
       RTL assertion on that deadline passes in every run; the stuck clear
       thus never meets a set bit
     - reasoned
   * - partition 107
     - memory test ``operation_write`` taken as 1 in every element
     - not equivalent; every read of the march becomes a write, so no fault
       is found. The memory test's unit testbench, with the same change in
       a copy of the unit, fails 126 of its 400 checks. The cluster
       testbench has only fault-free macros, so no cluster case can show it
     - unit bench, run; no cluster case
   * - cluster 4
     - coefficient hold bit 15 inverted at its output, partition 7, target
       unit of layer 3
     - the inverted output feeds the hold's own hold path, so the stored bit
       flips in every cycle that it holds; the hold is loaded in phase
       ``layer_start + 5`` and read only by the target register in phase
       ``layer_start + 7``, after one hold cycle, when it shows the loaded
       value again, and vectors start at least four cycles apart
     - reasoned
   * - cluster 11
     - row busy of W row 12 taken as 0, partition 3 (pair 6, even window)
     - a ring write into row 12 is not held behind a second read, so a
       vector of pair 6 whose two reads straddle it reads two rows;
       ``w_row_write`` writes partition 3 only at pair 6 in one window
       parity
     - caught by the new run ``w_row_sweep`` in the check's own run
       (``BENCH FAIL 2 errors in w_row_sweep``, both in partition 3 pair 6)
   * - cluster 12
     - lower saturation bound of ``partial21``, constant bit 0 inverted
     - release 1.0's mutant 10 (run record Mutation survivors of the
       cluster bench), in the unchanged matrix pipeline
     - reasoned there
   * - cluster 27
     - whitener ``z_imag`` bit 3 of sample 2 inverted, partition 2
     - release 1.0's mutant 24, in release 1.0's whitener
     - reasoned there
   * - cluster 32
     - bit 1 of the status clear synchronizer stuck at 1, partition 3
     - the clear of ``LATE_COEFFICIENT`` then comes at most once, before
       reset, and that bit is never set, as for partition mutant 25
     - reasoned
   * - cluster 108
     - reset value of the coefficient watch's ``watch_armed`` stuck at 0,
       partition 4
     - the value is 0 already
     - reasoned

The cluster's draw missed its bar of 26 by one, with 25 caught. Of its six
survivors only mutant 11 changes what the ports show. The directed
testbench therefore has a new run, ``w_row_sweep``, which writes each of the
16 W rows of every partition from the ring in two windows of the row's
parity, while vectors of that pair are between their reads. A single write
straddles a vector's two reads only about two times in three, and a form
with one write per row did not catch mutant 11 in the check's own mutated
build. The run makes 256 writes in 111,091 cycles (3.9 s in the team's
simulator):

::

    w_row_sweep: 256 ring writes of a W row, 256 pairs and windows that took the ring's row, 10885 LLR lanes from the ring's row
    w_row_sweep: 101995 LLR beats checked, 203990 lanes compared, 0 lanes skipped for loading changes, 111091 cycles
    BENCH PASS

With row 12 never busy in a copy of the coefficient fetch, as mutant 11
makes it in partition 3 alone, the run fails on six lanes, one of them in
partition 3:

::

    ERROR 43536.4 ns: lane 0 LLRs 7bfd18c62f7c62f7c5ef8bdf17c631, expected 7be318c62f7c62f7c5ef8bdf11c631, beat 47291 (partition 3 pair 6)
    BENCH FAIL 6 errors in w_row_sweep

With the hold taken out of the memory, the form with one write per row
failed on 92 lanes.

Partition mutants 4 and 107 are not equivalent and stay survivors of the
partition's draw, which meets its bars with them.

Unit testbenches
----------------

``make RELEASE=1.1 unit-benches`` runs the six unit testbench targets below
in about 10 s. ``unit-bench-fails`` runs the whitener testbench on 200
vectors whose first expected word has its lowest bit inverted, and passes
only if the testbench fails.

=========================  ==============================================  ========
Target                     Result                                          Verdict
=========================  ==============================================  ========
unit-detector              3,999 vectors checked, 1 dropped by the reset   PASS
                           at vector 1,500, CANDIDATES 2, latency 71;
                           every width within its bound
unit-detector-directed     1,202 vectors (202 directed, 1,000 random of    PASS
                           seed 2); the directed cases within every
                           width's bound
unit-whitener              4,000 vectors, 44,000 components, 0 errors      PASS
unit-coefficient-memory    410,975 passed, 0 failed                        PASS
unit-bist-engine           400 passed, 0 failed                            PASS
unit-partition             partitions 0, 3, 5 and 6, 6,406 to 6,408        PASS
                           vectors each
unit-bench-fails           ``whitener: 200 vectors, 2200 components        PASS
                           checked, 4 errors``, so the check fails as it
                           must
=========================  ==============================================  ========

The directed cases alone do not pass the detector testbench, which also asks
for second reads after one and two cycles of wait, and they give none after
two (5, 197 and 0 after 0, 1 and 2 cycles). The 1,000 random vectors that
follow them in the same run give both.

Not checked
-----------

- The partition testbench's file list names release 1.0's partition top,
  coefficient memory, coefficient fetch and search units, so it does not
  test release 1.1's copies of them.
- ``make RELEASE=1.1 signoff`` was not run, because it needs the layout of
  both levels.
- Partition survivors 4 and 107 have no cluster case.
- The cluster's last mutation check had not finished, so its figures with
  ``w_row_sweep`` are not recorded here.
