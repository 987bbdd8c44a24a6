Release 1.0 after the release variables
=======================================

The sign-off configurations and make files took the release as variables,
with release 1.0's values as defaults (commit 8792e7d, with the
continuous-integration list in 852b910). To show that release 1.0 builds and
signs off as before, ``make signoff`` ran from a clean clone at 852b910 with
an empty build folder, while the derivative's work shared the machine.

Every make variable of release 1.0 expands as before the edit (a dump of
all of them, before and after, differs only in the new ones), and the
layouts that the run rebuilt are release 1.0's.

What ran
--------

The partition's first sign-off in that run was stopped by the machine's
memory limit, when three sign-off runs and a mutation run met, and the
cluster's sign-off was stopped after its mutation check, because its levels
check needs the partition's run and would fail. The partition's sign-off
then ran again on the same build (``signoff run signoff/demapper_partition.toml``),
and its power and drop checks, whose workload simulation had been stopped
as well, a third time (``--only power,ir,record``).

================================  ============================================
Level                             Result
================================  ============================================
partition, full run               26 checks passed; power and ir stopped with
                                  their workload; record 17 of 18 figures
                                  within 2% of runs/signoff.csv, the 18th
                                  (power) not measured
partition, power, ir and record   power 4 of 4, ir 2 of 2 and record
                                  2 of 2 passed
cluster, first run                24 checks passed, up to and including
                                  mutants; ir, power, drc, levels, goals
                                  and record not reached
================================  ============================================

Of the partition's 136 figures in report.json, 122 equal release 1.0's
exactly, one is a run time (the bench's simulation seconds), and the 13
power and drop figures come from the third run and equal release 1.0's
exactly too (89.1 mW, 0.29% on VSS). The cluster's sign-off was not
completed after the edit: its figures and record rows were not compared,
and this stays to be done.
