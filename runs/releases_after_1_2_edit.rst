Releases 1.0 and 1.1 after release 1.2's edit
=============================================

Release 1.2 edits one file that releases 1.0 and 1.1 read, the Makefile
(commit 3bba8e5): the release variable takes any release of the list 1.0,
1.1 and 1.2 and includes its settings file, and the list of
continuous-integration checks moves into a file of its own
(``flow/ci_runs.mk``). Every other file of release 1.2 is new. A dump of
make's whole database (``make -pnq RELEASE=R all``) for releases 1.0 and
1.1, before and after the edit, differs only in the new list file among the
makefiles read and one blank line, so every variable and rule of both
releases expands as before.

Both releases were then signed off from clean clones at 3bba8e5 with empty
build folders, ``make signoff SIGNOFF_ARGS=--record`` for release 1.0 and
``make RELEASE=1.1 signoff SIGNOFF_ARGS=--record`` for release 1.1, beside
release 1.2's work. This also completes release 1.0's cluster sign-off
after the release variables, which its earlier record left open (run
record: release 1.0 after the release variables).

Release 1.0
-----------

The run took 16:13 to 19:10 UTC and ended with "0 failed" over its 32
steps: both sign-offs and the 30 project checks, each damaged input seen to
fail.

::

    SIGNOFF PASS demapper_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demapper_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS func VDD: 1.351 % against 3.00 % (partition 0.298 % + cluster at its pins 1.053 %; cluster worst 1.053 %)
    PASS func VSS: 1.468 % against 3.00 % (partition 0.278 % + cluster at its pins 1.190 %; cluster worst 1.190 %)
    PASS shift VDD: 0.677 % against 3.00 % (partition 0.218 % + cluster at its pins 0.459 %; cluster worst 0.459 %)
    PASS shift VSS: 0.769 % against 3.00 % (partition 0.250 % + cluster at its pins 0.519 %; cluster worst 0.519 %)
    flat func SS setup           wns 17.4 ps, tns 0.0 ps, 0 endpoints                 slack at least 0   PASS
    flat func FF hold            wns 7.3 ps, tns 0.0 ps, 0 endpoints                  slack at least 0   PASS

The record check writes rather than compares under ``--record``. The rows
that the run wrote into its clone's ``runs/signoff.csv`` equal the
committed rows of both levels character for character (``git diff`` of the
file is empty), and the 17 recorded figures of each level equal those of
release 1.0's run: synthesized cells, cell, core and die area, power
(89.07 mW a partition, 722.04 mW the cluster), setup (+13.2 and +38.4 ps),
hold (+6.3 and +14.0 ps), wire length, endpoints and exceptions. The
drops at 1.25 times power equal the specification's table for release 1.0.

Release 1.1
-----------

The partition's sign-off passed with 28 checks, and its 17 recorded
figures equal release 1.1's (setup +19.8 ps, hold +1.9 ps, 85.75 mW, 47,510
cells)::

    SIGNOFF PASS demapper_partition-1.1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its routed netlist, database, DEF, extraction, GDS (dates cleared), chain
table, abstract and three timing views equal the hashes of release 1.1's
signed-off block, which ``make RELEASE=1.2 partition-identity`` holds
(``flow/release_1_2/partition_1_1_hashes.tsv``).

The cluster's first sign-off in this run was stopped at 17:45, when the
machine's memory limit had killed the partition ECO stage of release 1.2's
first release run (23 GB at its peak) and memory had to be freed for the
second. The cluster's sign-off and the project checks then ran again on
the same build, from 18:20.

::

    SIGNOFF PASS demapper_cluster-1.1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 5844 s
            note: the deck ran on 564 of the die's 2816 windows; --seed draws others

Its 17 recorded figures equal release 1.1's (setup +35.2 ps, hold +14.0
ps, 695.79 mW, 20,882 cells, die 272,114 um2), and the rows written into
the clone's ``runs/signoff.csv`` by both levels' runs equal the committed
rows character for character.

The 33 project checks of release 1.1 then ran on the same build and ended
with "0 failed", each damaged input seen to fail. The drops at 1.25 times
power equal release 1.1's (run record: release 1.1)::

    PASS func VDD: 1.386 % against 3.00 % (partition 0.314 % + cluster at its pins 1.072 %; cluster worst 1.072 %)
    PASS func VSS: 1.239 % against 3.00 % (partition 0.286 % + cluster at its pins 0.953 %; cluster worst 0.994 %)
    PASS shift VDD: 0.689 % against 3.00 % (partition 0.223 % + cluster at its pins 0.466 %; cluster worst 0.466 %)
    PASS shift VSS: 0.627 % against 3.00 % (partition 0.213 % + cluster at its pins 0.415 %; cluster worst 0.415 %)
