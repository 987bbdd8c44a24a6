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

![routed cluster, release 1.2](runs/pictures/release_1_2_route.png)

![the top's ring node in release 1.3, the revision's nets bright](runs/pictures/release_1_3_top_ring_node.png)

| Release | Commit | Build and sign-off | Partition cells, synthesized and placed | Top cells, synthesized and placed | Die areas (partition, cluster) |
|---|---|---|---|---|---|
| 1.3 | f71b02e (checks fixed at cf52cc3) | `make RELEASE=1.3 signoff` | 61,455 placed (release 1.2's, revised by metal) | 23,002 placed (release 1.2's, revised by metal) | 30,155 and 270,959 um2 |
| 1.2 | ecccbff | `make RELEASE=1.2 signoff` | 47,510 and 61,455 (release 1.1's block) | 16,205 and 23,002 | 30,155 and 270,959 um2 |
| 1.1 | 7fb0480 | `make RELEASE=1.1 signoff` | 47,510 and 61,455 | 20,882 and 29,755 | 30,155 and 272,113 um2 |
| 1.0 | 3280aaa | `make signoff` | 56,116 and 71,975 | 20,882 and 28,179 | 33,606 and 301,383 um2 |

Release 1.3 is a revision of release 1.2 by metal alone that makes the
layout's revision number readable: IDCODE version 2 and STATUS [11:8] = 2 in
every ring node. No instance is added, removed, moved or resized at either
level, and eight spare cells take the new logic (two in each partition, six
in the top), connected by a committed list in `eco/` on release 1.2's final
databases, which make rebuilds and holds to their recorded hashes first. The
RTL and bench changes are patches in `eco/` that make applies to copies in
the build folder. One `make RELEASE=1.3 signoff SIGNOFF_ARGS=--record` from
a clean checkout at f71b02e, with an empty build folder, ended **SIGNOFF
PASS** at both levels in all five modes, the partition with 28 checks and
the cluster with 29, the frozen check judged and passing at each, with no
cell added, removed, resized or moved and 8 and 15 nets rerouted. Of its 57
project checks, 54 passed. The other three (the top's proof on its routed
netlist with its damaged copy, and the list of the sampled DRC windows of
the changed nets) failed on faults of their own make rules and script, and
passed on the same layouts after the fix at cf52cc3, and all 57 then passed
in one pass on the release run's layouts at 04a0b5e. Release 1.3 is
therefore not yet signed off: a whole run in which every check passes is
still owed (run record: release 1.3, with the manifest of its hand-off
set). The sign-off's lock check printed N/A in that clone, which had no lock
folder beside it, and passed in the working tree.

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

Release 1.1 is a derivative of release 1.0 with the same function, ports,
clocks, modes, budgets and latency, whose partition holds 15% fewer placed
cells. One `make RELEASE=1.1 signoff SIGNOFF_ARGS=--record` from a clean
checkout at 7fb0480, with an empty build folder, rebuilt both levels to GDS
with their spare cells and ECO stage and ended **SIGNOFF PASS** at each in
all five modes, the partition with 28 checks and the cluster with 29
(its levels and outline goals included). Every one of the project's own
checks passed, and the hand-off set, with its new pin and bump tables, was
built and held to the layout (run record: release 1.1, with the manifest of
the set). Release 1.0 builds from this checkout as before with `make
signoff`: the make files and sign-off configurations take the release as a
variable whose default is release 1.0 (specification, section Area recovery
(release 1.1)).

Open: both levels hold more cells than the specification's first
estimates, which stand in `signoff/pending` with their figures and what
limits them (below). The sign-off's DRC deck checks a sample of the windows
at each level, and the memories have no layout, so the GDS needs the real
macros' layouts merged in.

## RTL freeze

Release 1.0's RTL is frozen at commit b38067b, with the two changes that
its run records give (cluster second and third pass). Release 1.1 changes
no file of release 1.0: its changed units are copies in `rtl/release_1_1`
under the same module names, listed by its own design descriptions in
`designs/`. Release 1.2 changes no file of either: its matrix pipeline is
a set of copies in `rtl/release_1_2`, listed by
`designs/demapper_cluster_1_2.json`, and its partition is release 1.1's.
Release 1.3 changes no file of any of them: its RTL change is
`eco/rtl.patch`, applied to copies in `build/release_1_3/eco_sources` that
`designs/*_1_3.json` list.

| Outline | Release 1.3 die (um) | Release 1.2 die (um) | Release 1.1 die (um) | Release 1.0 die (um) |
|---|---|---|---|---|
| Partition, routed | 149.31 x 201.96 | 149.31 x 201.96 | 149.31 x 201.96 | 158.76 x 211.68 |
| Cluster, routed | 1,267.11 x 213.84 | 1,267.11 x 213.84 | 1,272.51 x 213.84 | 1,348.11 x 223.56 |

## Targets and results

Every figure is from the release 1.3 run at f71b02e (run record: release
1.3), which also compares it with release 1.2. The figures that the
revision leaves alone equal release 1.2's.

| Target | Specification | Measured |
|---|---|---|
| LLR vectors per cycle, sustained | 2.0 | 2.000 (bench `workload`) |
| Latency, eq_data to llr_data | fixed | 85 cycles in every run |
| Window close to coefficient write | 96 cycles | within bound in every bench run (RTL assertion and LATE_COEFFICIENT) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, frozen on release 1.2's final database (lock N/A in the release clone) |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, frozen on release 1.2's final database with M8 to M9 (lock N/A in the release clone) |
| Partition die area (outline goal) | at most 33,650 um2 | 30,155 um2 |
| Cluster die area (outline goal) | at most 301,500 um2 | 270,959 um2 |
| Partition setup at SS, 5% OCV, all five modes | 0 ps | +19.8 ps |
| Partition hold at FF, all five modes | 0 ps | +2.0 ps |
| Top setup at SS, all five modes | 0 ps | +33.3 ps (shift +353.0 ps) |
| Top hold at FF, all five modes | 0 ps | +13.9 ps |
| Flat timing of both levels, SS and FF, all modes | 0 ps | setup +27.6 ps (shift +295.0 ps), hold +10.4 ps |
| Clock-pin slew | 60 ps | partition 31.8 ps (TT), top 33.5 ps (TT) and 53.1 ps at SS (project check) |
| Partition utilization | 52% | 51.3%, spare cells included |
| Spare cells | about 1% of each level's cell area | 48 groups (768 cells) a partition, 2 used; 16 groups (256 cells) in the top, 6 used |
| Top channels | at most 10 um | 4.00 um, north channel 9.77 um |
| Outline | 6:1 | 5.926:1 (1,267.11 x 213.84 um) |
| SLVT share | at most 25% per level | 0% at both levels |
| Chain balance | within 2% per level | partition 1,346 to 1,357 (0.81%), cluster 11,146 to 11,234 (0.78%) |
| Static drop, partition share at workload power | 0.4% | 0.27% VDD, 0.29% VSS |
| Static drop, top share at workload power | 2.0% | 1.75% VDD, 1.70% VSS |
| Static drop at 1.25 x workload power, both levels added | 3% per rail | 1.38% VDD, 1.25% VSS by the project's solver |
| Static drop at 1.25 x shift power (10 ns, half of the chain bits changing each cycle), both levels added | 3% per rail | 0.69% VDD, 0.63% VSS by the project's solver |
| Scan shift through every chain, routed netlists | all chains | 8 of 8 at each level, the cluster's as the hand-off's chain table gives them |
| BIST from the TAP on the routed cluster | all 80 macros | done 0xff, 0 of 80 failed, every instruction's register length as described |
| Control outputs after reset, four-state | never unknown | none unknown at either level |
| Hand-off timing views against the routed netlist | 1% or 2 ps | 15 modes and corners, worst 2.2 ps at `ring_out_valid` within its 1% |
| Hand-off constraints against the sign-off's | 0.1 ps | 0.000 ps in every mode at SS, TT and FF |
| Hand-off abstract against the routed layout | exact | 467 of 467 pins inside their shapes, all metal covered |
| Coverage of lines and branches | 90% | 100% and 100% at both levels |
| Mutants caught (all, control) | 85%, 70% | partition 86.7%, 100%; cluster 90.0%, 95% |
| DRC and LVS | clean | LVS clean at both levels; DRC clean on the windows that the deck samples (63 of 315 in the partition, 559 of 2,794 in the cluster), stock markers only; the memories have no layout |
| Metal revision | no cell added, removed, resized or moved | 0, 0, 0 and 0 at both levels; 8 and 15 nets rerouted |
| Partition cells | about 24,000 (first estimate) | 61,455 placed (release 1.2's), 47,864 in the reference synthesis of the patched RTL (miss of the estimate) |
| Top cells | about 14,000 (first estimate) | 23,002 placed (release 1.2's), 16,300 in the reference synthesis of the patched RTL (miss of the estimate) |
| Partition power, workload | estimate | 85.7 mW (SRAMs at the specification's estimates on top of their views) |
| Cluster power, workload | estimate | 694 mW |

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| rtl/release_1_1/ | release 1.1's copies of the units that it changes, under release 1.0's module names |
| rtl/release_1_2/ | release 1.2's copies of the matrix pipeline's modules, under the same names |
| eco/ | release 1.3's patches of the RTL and benches, and its connection list of each level |
| designs/ | the partition's design description, and those of releases 1.1 to 1.3 with their copies in place of release 1.0's files (the cluster's of release 1.0 is `design.json`) |
| tb/ | the cluster testbench, the directed testbenches of the same top (release 1.2's in `tb/release_1_2`, release 1.3's revision testbench in `tb/release_1_3`) and the SRAM simulation models |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, unit benches and check inputs |
| constraints/ | SDC per level and mode |
| flow/ | floorplan, grid, placement, clock, routing and hand-off scripts per level, the settings of releases 1.1 to 1.3 with release 1.3's revision stage, and the list of continuous integration (`flow/ci_runs.mk`) |
| scripts/ | the project's own checks: netlist simulations, layout checks, flat timing, drop at 1.25 times power, hand-off timing views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification (releases 1.1 and 1.2 in their sections Area recovery, release 1.3 in Metal revision), interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Use

    make ci          # the test command: the checks of continuous integration
    make             # release 1.0, both levels through the flow to GDS
    make signoff     # release 1.0, both levels to GDS, the sign-off command on each, then the project's own checks
    make signoff SIGNOFF_ARGS=--record   # the same, writing each level's figures to runs/signoff.csv
    make cluster-handoff   # GDS, LEF, Liberty, netlist, SPEF, SDC, chain and instruction lists and BSDL for the chip
    make cluster-manifest  # size, SHA-256 and writer of every hand-off file
    make RELEASE=1.1 signoff   # any of the above for release 1.1, in build/release_1_1 and under its own sign-off names
    make RELEASE=1.2 signoff   # the same for release 1.2, in build/release_1_2; its partition is built by release 1.1's settings
    make RELEASE=1.3 signoff   # release 1.2's databases rebuilt and revised by metal, in build/release_1_3, with the frozen sign-off

Every synthesis and layout run of both levels is pinned to four threads,
so that a rebuild from a clean checkout repeats the signed-off layouts. The
release 1.0 run repeated the layouts of both levels built from the working
tree at the same commit, file for file.

Release 1.3's hand-off set comes from `make RELEASE=1.3 cluster-handoff
cluster-manifest`, in `build/release_1_3/demapper_cluster/handoff`, with the
BSDL fragment and instruction description from the patched RTL and the
spare and connection tables of both levels (run record: release 1.3, with
its manifest). Release 1.2's hand-off set comes from `make RELEASE=1.2 cluster-handoff
cluster-manifest` at ecccbff or later, in
`build/release_1_2/demapper_cluster/handoff`, with the pin and bump tables
of its outline (run record: release 1.2, with its manifest), and release
1.1's from `make RELEASE=1.1 cluster-handoff cluster-manifest` at 7fb0480
or later, in `build/release_1_1/demapper_cluster/handoff` (run record:
release 1.1, with its manifest). To rebuild the hand-off set of release 1.0, check out 3280aaa and run
`make cluster-handoff cluster-manifest` (or the whole `make signoff`, which
builds and checks it). The set lands in `build/demapper_cluster/handoff`,
and its manifest must give the SHA-256 sums of the release's manifest in
`runs/` for every file but the GDS, whose date records change with each
stream-out (a stream compare finds the layouts equal). A second build from
the working tree at the same commit gave exactly that.

The sign-off command `signoff` is a tool that the project needs; it is
installed on the build machine and is not part of this repository. CI first
applies release 1.3's patches, then holds releases 1.0 to 1.2 to their lock,
design and bench at both levels and runs, in five lanes side by side, release
1.3's sources and bench checks, the mutation check of its cluster on the
patched RTL (whose draw covers the partition's modules), line and branch
coverage of both levels, its patched benches and revision testbench with
their failing counterparts on release 1.2's RTL, the refused patch on
damaged copies, the TAP's descriptions from the patched RTL, the shared
pair's assertion, release 1.2's matrix pipeline testbench and spacing of
sums, the partition through placement with the equivalence proof of its
placed netlist, and the top's synthesis with its early sign-off and the
equivalence proof of its synthesized netlist with the partitions as boxes
(`flow/ci_runs.mk`). A clean run alone on this machine at accd423 passed
26 of 26 lane checks in 18 minutes, most of it in the mutation check (run
record: release 1.3).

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
top. For release 1.1 they also take the unit testbenches of its changed
units and the ECO stage's own check, which fails a stage whose report leaves
a scene untimed. Release 1.2 adds the matrix pipeline's testbench, the
spacing of sums and the coefficient deadline's margin with their monitored
bench runs, the shared unit's order proof, the partition's identity with
release 1.1's block, and the top's equivalence proofs. Release 1.3 puts its
start's hash check (on a damaged start), the start's identity with release
1.1's block, the connection-list check, the revision testbench and the
patched unit testbenches (each also on release 1.2's RTL, where it must
fail), the top's proofs against the patched RTL, the shared pair's
assertion and the list of the sampled DRC windows of the changed nets in
place of release 1.2's identity check and proofs. Each check has a damaged input on which it must fail. The
BSDL check of the hand-off step fails on its damaged copy in continuous
integration.
