# Joint soft demapper cluster

The cluster is the soft demapper of one stripe of a 1.6T coherent receiver
DSP. It takes two joint vectors per cycle from the MIMO equalizer (two
adjacent subcarriers by two polarizations, 8-bit I/Q), estimates each carrier
pair's residual noise covariance over 96-vector windows, whitens every vector
with the inverse Cholesky factor of its window, runs a K-best search over
shaped 64-QAM with per-carrier log priors, and sends 240 bits of max-log LLRs
per cycle to the FEC. It is built in ASAP7 at 1.125 GHz as eight copies of a
hardened partition (`demapper_partition`) under a shared top
(`demapper_cluster`), with 80 SRAM macros, March C- BIST on every macro, full
scan, an IEEE 1149.1 TAP and a control ring.

![routed cluster, release 1.4](runs/pictures/release_1_4_second_run_route.png)

![routed partition, release 1.4](runs/pictures/release_1_4_second_run_partition.png)

| Release | Commit | Build and sign-off | Partition cells, synthesized and placed | Top cells, synthesized and placed | Die areas (partition, cluster) |
|---|---|---|---|---|---|
| 1.4 | 6861132 | `make signoff` | 47,277 and 61,508 | 16,186 and 22,210 | 30,155 and 270,959 um2 |
| 1.3 | 283886d (run at f71b02e, checks fixed at cf52cc3) | `make RELEASE=1.3 signoff` at 283886d | 61,455 placed (release 1.2's, revised by metal) | 23,002 placed (release 1.2's, revised by metal) | 30,155 and 270,959 um2 |
| 1.2 | ecccbff | `make RELEASE=1.2 signoff` at ecccbff | 47,510 and 61,455 (release 1.1's block) | 16,205 and 23,002 | 30,155 and 270,959 um2 |
| 1.1 | 7fb0480 | `make RELEASE=1.1 signoff` at 7fb0480 | 47,510 and 61,455 | 20,882 and 29,755 | 30,155 and 272,113 um2 |
| 1.0 | 3280aaa | `make signoff` at 3280aaa | 56,116 and 71,975 | 20,882 and 28,179 | 33,606 and 301,383 um2 |

Release 1.4 is release 1.2's design, release 1.1's partition under release
1.2's top, laid out anew at both levels from RTL whose control ring takes
its reset as the specification now gives it (section Ring reset (release
1.4)). An access whose command word meets a ring node in reset is lost
whole, where releases 1.0 to 1.3 framed its data word as a command. A
MEM_CMD access cut by `ring_rst_n` changes no row but its own, where those
releases could write zeros into W row 0, and MEM_RDATA keeps the last word
read through writes. The interface document (section Release 1.4) gives
what software on the older releases must avoid. Ports, pins and their
regions, clocks, modes, budgets, latency, W, the LLRs, the outline and the
bump grid are release 1.2's, and so are IDCODE and STATUS, which therefore
do not tell release 1.4 from releases 1.0 to 1.2.

One `make signoff SIGNOFF_ARGS=--record` from a clean checkout at 6861132,
with an empty build folder, rebuilt both levels to GDS and ended **SIGNOFF
PASS** for the partition in all five modes with 28 checks, and **SIGNOFF
PASS** for the cluster in all five modes with 29 checks (its levels and
outline goals included), and every one of the 50 project checks passed. The
routed partition fills 51.9% of its core against the specification's 52%
(run record: release 1.4, second release run, with the manifest of its
hand-off set). **Release 1.4 is signed off at 6861132.** The first release
run, at 9d2ca22, missed that utilization at 52.1%, because the ECO stage's
hold repair padded endpoints that met their margin. The stage now repairs
hold only where a scene misses it (run record: release 1.4). Two later
commits add unit testbenches of the top and a late-resolving synchronizer
case to the partition node's unit testbench, which change no RTL,
constraint or layout script and pass on the same RTL.

Release 1.3 is a revision of release 1.2 by metal alone that makes the
layout's revision number readable (IDCODE version 2 and STATUS [11:8] = 2),
made with spare cells on release 1.2's final databases. Its revision stage,
patches and connection lists (`flow/release_1_3.mk`, `flow/release_1_3/`,
`eco/`, `tb/release_1_3/`, `designs/*_1_3.json` and its sign-off
configurations) stay in the tree, outside this head's build and CI, because
its start is release 1.2's final databases, which the mended ring RTL no
longer rebuilds. They run at 283886d with `make RELEASE=1.3 signoff`. Its
one release run, at f71b02e, ended **SIGNOFF PASS** at both levels in all
five modes with the frozen check judged and passing, and passed 54 of its
57 project checks. The other three failed on faults of their own make rules
and script and passed on the same layouts after the fix, but no whole run
with every check passing was made, so release 1.3 is not signed off (run
record: release 1.3). It has the ring faults of releases 1.0 to 1.2.

Release 1.2 is a derivative of release 1.1 with the same function, ports,
clocks, modes, budgets, latency, W and LLRs, whose top holds 22% fewer
cells after synthesis: its matrix pipeline accepts a sum every 31 cycles,
which the window schedule never beats, with one multiplier pair fewer and
registers that serve two stages. Its partition is release 1.1's signed-off
block, file for file. One `make RELEASE=1.2 signoff SIGNOFF_ARGS=--record`
from a clean checkout at ecccbff, with an empty build folder, rebuilt both
levels to GDS and ended **SIGNOFF PASS** at each in all five modes, the
partition with 28 checks and the cluster with 29 (its
levels and outline goals included), and every one of the project's own
checks passed (run record: release 1.2, with the manifest of its hand-off
set). Releases 1.0 and 1.1 were signed off again from a clean checkout
after release 1.2's one edit of a shared file, with their recorded figures
unchanged (run record: releases 1.0 and 1.1 after release 1.2's edit).
Release 1.2 builds at ecccbff.

Release 1.1 is a derivative of release 1.0 with the same function, ports,
clocks, modes, budgets and latency, whose partition holds 15% fewer placed
cells. One `make RELEASE=1.1 signoff SIGNOFF_ARGS=--record` from a clean
checkout at 7fb0480, with an empty build folder, rebuilt both levels to GDS
with their spare cells and ECO stage and ended **SIGNOFF PASS** at each in
all five modes, the partition with 28 checks and the cluster with 29
(its levels and outline goals included). Every one of the project's own
checks passed, and the hand-off set, with its new pin and bump tables, was
built and held to the layout (run record: release 1.1, with the manifest of
the set). Release 1.1 builds at 7fb0480 and release 1.0 at 3280aaa. At this
head the make files take release 1.4 by default and no other: release 1.0's
settings are the defaults that the later releases' settings replace, and
release 1.4 is built by those of releases 1.1 and 1.2, which take their
build folders from the release's name.

Open: both levels hold more cells than the specification's first
estimates, which stand in `signoff/pending` with their figures and what
limits them (below). The sign-off's DRC deck checks a sample of the windows
at each level, and the memories have no layout, so the GDS needs the real
macros' layouts merged in.

## RTL freeze

Release 1.0's RTL is frozen at commit b38067b, with the two changes that
its run records give (cluster second and third pass). Release 1.1's changed
units are copies in `rtl/release_1_1` under the same module names, listed by
its own design descriptions in `designs/`, and release 1.2's matrix pipeline
is a set of copies in `rtl/release_1_2`, listed by
`designs/demapper_cluster_1_2.json`. Release 1.3's RTL change is
`eco/rtl.patch`, applied at its commit to copies in the build folder.
Release 1.4 changes two files that every release shares,
`rtl/ring/ring_node.sv` and `rtl/ring/partition_registers.sv`, which is why
the older releases build at their own commits. It uses release 1.1's and
release 1.2's design descriptions.

| Outline | Release 1.4 die (um) | Release 1.2 and 1.3 die (um) | Release 1.1 die (um) | Release 1.0 die (um) |
|---|---|---|---|---|
| Partition, routed | 149.31 x 201.96 | 149.31 x 201.96 | 149.31 x 201.96 | 158.76 x 211.68 |
| Cluster, routed | 1,267.11 x 213.84 | 1,267.11 x 213.84 | 1,272.51 x 213.84 | 1,348.11 x 223.56 |

## Targets and results

Every figure is from release 1.4's second release run at 6861132 (run
record: release 1.4, second release run), unless the row says otherwise.

| Target | Specification | Measured |
|---|---|---|
| LLR vectors per cycle, sustained | 2.0 | 2.000 (bench `workload`) |
| Latency, eq_data to llr_data | fixed | 85 cycles in every run |
| Window close to coefficient write | 96 cycles | within bound in every bench run (RTL assertion and LATE_COEFFICIENT) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| Partition die area (outline goal) | at most 33,650 um2 | 30,155 um2 |
| Cluster die area (outline goal) | at most 301,500 um2 | 270,959 um2 |
| Partition setup at SS, 5% OCV, all five modes | 0 ps | +15.7 ps |
| Partition hold at FF, all five modes | 0 ps | +4.9 ps |
| Top setup at SS, all five modes | 0 ps | +41.1 ps |
| Top hold at FF, all five modes | 0 ps | +12.5 ps |
| Flat timing of both levels, SS and FF, all modes | 0 ps | setup +30.9 ps (shift +235.0 ps), hold +10.0 ps |
| Clock-pin slew | 60 ps | partition 25.6 ps (TT), top 35.3 ps (TT) and 51.1 ps at SS (project check) |
| Partition utilization | 52% | 51.9% (spare cells included) |
| Spare cells | about 1% of each level's cell area | 48 groups (768 cells) a partition, 16 groups (256 cells) in the top |
| Top channels | at most 10 um | 4.00 um, north channel 9.77 um |
| Outline | 6:1 | 5.926:1 (1,267.11 x 213.84 um) |
| SLVT share | at most 25% per level | 0% at both levels |
| Chain balance | within 2% per level | partition 1,348 to 1,356 (0.59%), cluster 11,162 to 11,226 (0.57%) |
| Static drop, partition share at workload power | 0.4% | 0.27% VDD, 0.29% VSS |
| Static drop, top share at workload power | 2.0% | 1.76% VDD, 1.71% VSS |
| Static drop at 1.25 x workload power, both levels added | 3% per rail | 1.39% VDD, 1.25% VSS by the project's solver |
| Static drop at 1.25 x shift power (10 ns, half of the chain bits changing each cycle), both levels added | 3% per rail | 0.69% VDD, 0.67% VSS by the project's solver |
| Scan shift through every chain, routed netlists | all chains | 8 of 8 at each level, the cluster's as the hand-off's chain table gives them |
| BIST from the TAP on the routed cluster | all 80 macros | done 0xff, 0 of 80 failed, every instruction's register length as described |
| Control outputs after reset, four-state | never unknown | none unknown at either level |
| Hand-off timing views against the routed netlist | 1% or 2 ps | 15 modes and corners, worst 2.7 ps at `ring_out_data[0]` within its 1% |
| Hand-off constraints against the sign-off's | 0.1 ps | 0.000 ps in every mode at SS, TT and FF |
| Hand-off abstract against the routed layout | exact | 467 of 467 pins inside their shapes, all metal covered |
| Coverage of lines and branches | 90% | partition 100% and 100%, cluster 100% and 100% |
| Mutants caught (all, control) | 85%, 70% | partition 86.7%, 100%; cluster 90.0%, 95% (83.3% and 95% by the locked testbench alone) |
| DRC and LVS | clean | LVS clean at both levels; DRC clean on the windows that the deck samples (63 of 315 in the partition, 559 of 2,794 in the cluster), stock markers only; the memories have no layout |
| Partition cells | about 24,000 (first estimate) | 47,277 synthesized, 61,508 placed (miss of the estimate) |
| Top cells | about 14,000 (first estimate) | 16,186 synthesized, 22,210 placed (miss of the estimate) |
| Partition power, workload | estimate | 86.4 mW (SRAMs at the specification's estimates on top of their views) |
| Cluster power, workload | estimate | 700 mW |

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| rtl/release_1_1/ | release 1.1's copies of the units that it changes, under release 1.0's module names |
| rtl/release_1_2/ | release 1.2's copies of the matrix pipeline's modules, under the same names |
| eco/ | release 1.3's patches of the RTL and benches, and its connection list of each level, which run at 283886d |
| designs/ | the partition's design description, and those of releases 1.1 to 1.3 with their copies in place of release 1.0's files (the cluster's of release 1.0 is `design.json`); release 1.4 uses release 1.1's and release 1.2's |
| tb/ | the cluster testbench, the directed testbenches of the same top (release 1.2's in `tb/release_1_2`, which also holds release 1.4's ring reset runs, and release 1.3's revision testbench in `tb/release_1_3`) and the SRAM simulation models |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, unit benches and check inputs |
| constraints/ | SDC per level and mode |
| flow/ | floorplan, grid, placement, clock, routing and hand-off scripts per level, the settings of releases 1.1 to 1.4, release 1.3's revision stage (run at 283886d), and the list of continuous integration (`flow/ci_runs.mk`) |
| scripts/ | the project's own checks: netlist simulations, layout checks, flat timing, drop at 1.25 times power, hand-off timing views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification (releases 1.1 and 1.2 in their sections Area recovery, release 1.3 in Metal revision, release 1.4 in Ring reset), interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Use

    make ci          # the test command: the checks of continuous integration
    make             # release 1.4, both levels through the flow to GDS, in build/release_1_4
    make signoff     # release 1.4, both levels to GDS, the sign-off command on each, then the project's own checks
    make signoff SIGNOFF_ARGS=--record   # the same, writing each level's figures to runs/signoff.csv
    make cluster-handoff   # GDS, LEF, Liberty, netlist, SPEF, SDC, chain and instruction lists and BSDL for the chip
    make cluster-manifest  # size, SHA-256 and writer of every hand-off file

An older release is built at its commit in the table above, for example
`git checkout ecccbff && make RELEASE=1.2 signoff`.

Every synthesis and layout run of both levels is pinned to four threads,
so that a rebuild from a clean checkout repeats the signed-off layouts.
The release 1.4 run repeated the layouts of both levels built earlier from
the working tree with the same RTL and scripts: the final DEF of each level
and the partition's final netlist have equal SHA-256 sums.

Release 1.4's hand-off set comes from `make cluster-handoff
cluster-manifest`, in `build/release_1_4/demapper_cluster/handoff`, with the
pin and bump tables of its outline (run record: release 1.4, with its
manifest). The hand-off set of an older release is rebuilt at its commit
with `make RELEASE=1.x cluster-handoff cluster-manifest` (release 1.0:
`make cluster-handoff cluster-manifest` at 3280aaa), in that release's build
folder, and its manifest must give the SHA-256 sums of the release's
manifest in `runs/` for every file but the GDS, whose date records change
with each stream-out (a stream compare finds the layouts equal).

The sign-off command `signoff` is a tool that the project needs; it is
installed on the build machine and is not part of this repository. CI runs
release 1.4 alone, in five lanes side by side (`flow/ci_runs.mk`): lock,
design and bench of both levels with the cluster's mutation check (whose
draw covers the partition's modules), line and branch coverage of both
levels, the ring reset runs of the directed testbench on the RTL and on the
RTL before the mend, the matrix pipeline's testbench with the spacing of
sums and the shared pair's assertion, the partition through placement with
its early sign-off on the placed DEF, the floorplan and scan check with its
damaged copy and the equivalence proof of its placed netlist, the top's
synthesis with its early sign-off and equivalence proofs, and the TAP's
descriptions. A clean run at 8d8b9b9 passed 21 of 21 checks in 22 minutes
33 seconds beside the release run's sign-off at eight threads, and one at
226b0d1, before the ring reset runs were added, passed 19 of 19 in 21
minutes beside a four-thread layout run. Both miss the aim of 20 minutes,
which the mutation check sets. No run was timed alone.

`make signoff` runs, after the sign-off command of each level, the project's
own checks (`PROJECT_CHECKS`): the hand-off views with their manifest, scan
shift through every chain and the four-state reset check of each level's
routed netlist, the cluster's chains as the hand-off's chain table describes
them, BIST on all 80 macros and the length behind every instruction code
from the TAP on the routed cluster, with the hand-off's instruction
description, utilization, channel widths, outline ratio, SLVT share and
chain balance, flat timing across both levels at SS and FF in every mode,
the top's clock-pin slew, the static drop at 1.25 times functional power and
at 1.25 times shift power, with both levels' drops added in each mode, and
the hand-off's timing views, abstract and constraints against the routed
top. Release 1.4 also runs the unit testbenches of release 1.1's changed
units, of the partition node and of the top's TAP, register node, spine head
and reset synchronizer, the ECO stage's own check, which fails a
stage whose report leaves a scene untimed, the matrix pipeline's testbench,
the spacing of sums and the coefficient deadline's margin with their
monitored bench runs, the shared unit's order proof, the shared pair's
assertion, the top's equivalence proofs, and the ring reset runs of the
directed testbench. Each check has a damaged input on which it must fail,
the ring reset runs and the partition node's unit testbench must fail
on the RTL before the mend, and the top's unit testbenches on copies of their
units with one fault each. The BSDL check of the hand-off step fails on
its damaged copy in continuous integration.
