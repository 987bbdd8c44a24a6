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

![routed cluster](runs/pictures/release_1_0_route.png)

Release 1.0 is commit 3280aaa. One `make signoff` from a clean checkout at
that commit, with an empty build folder, rebuilt both levels to GDS with
their spare cells and ECO stage and ended **SIGNOFF PASS** at each in all
five modes, the partition with 28 checks and the cluster with 29 (its
levels and outline goals included). Every one of the project's own checks
passed, and the hand-off set was built and held to the layout (run record:
release 1.0, with the manifest of the set).

Closed: both levels' sign-off, the outline goals, the flat timing across both
levels, scan through every chain, BIST of all 80 memories from the TAP, the
static drop at 1.25 times functional and shift power, and the hand-off's
timing views, abstract and constraints against the routed top. Open: both
levels hold more cells than the specification's first estimates, which
stand in `signoff/pending` with their figures (below). The sign-off's DRC
deck checks a sample of the windows at each level, and the memories have no
layout, so the GDS needs the real macros' layouts merged in.

## RTL freeze

The RTL is frozen at commit b38067b. A later change to `rtl/` needs a reason
from a report, a review or a failing test, and a record in `runs/`. Two
changes have followed. The reset synchronizer's test-mode bypass gives the
port's path a gate of its own (commit 6b898f7), because the cluster's
crossing check found the raw ring reset at the top register node (run
record: cluster second pass). The cluster's scan chains pass P7 back to P4
after the top's share and end beside the center (commit 9a4be3e), because
the flat timing missed the chains' return from P7 in shift by 8.0 ps (run
record: cluster third pass).

| Outline | Die (um) | Core (um) |
|---|---|---|
| Partition, routed | 158.76 x 211.68 | 156.60 x 209.52 |
| Cluster, routed | 1,348.11 x 223.56 | 1,348.11 x 223.02 |

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| LLR vectors per cycle, sustained | 2.0 | 2.000 | bench `workload` in the cluster's sign-off, release 1.0 at 3280aaa |
| Latency, eq_data to llr_data | fixed | 85 cycles in every run | same |
| Window close to coefficient write | 96 cycles | within bound in every bench run (RTL assertion and LATE_COEFFICIENT) | same |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | same |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | same |
| Partition die area (outline goal) | at most 33,650 um2 | 33,606 um2 | same |
| Cluster die area (outline goal) | at most 301,500 um2 | 301,383 um2 | same |
| Partition setup at SS, 5% OCV, all five modes | 0 ps | +13.2 ps | same |
| Partition hold at FF, all five modes | 0 ps | +6.3 ps | same |
| Top setup at SS, all five modes | 0 ps | +38.4 ps | same |
| Top hold at FF, all five modes | 0 ps | +14.0 ps | same |
| Flat timing of both levels, SS and FF, all modes | 0 ps | setup +17.4 ps (shift +158.3 ps), hold +7.3 ps | same |
| Clock-pin slew | 60 ps | partition 31.2 ps (TT), top 31.7 ps (TT) and 50.7 ps at SS (project check) | same |
| Partition utilization | 52% | 51.9%, spare cells included | same |
| Spare cells | about 1% of each level's cell area | 58 groups (928 cells, 100.6 um2) a partition, 21 groups (336 cells, 36.4 um2) in the top | same |
| Top channels | at most 10 um | 3.96 to 4.01 um, north channel 9.77 um | same |
| Outline | 6:1 | 6.030:1 (1,348.11 x 223.56 um) | same |
| SLVT share | at most 25% per level | 0% at both levels | same |
| Chain balance | within 2% per level | partition 1,687 to 1,694 (0.41%), cluster 14,010 to 14,065 (0.39%) | same |
| Static drop, partition share at workload power | 0.4% | 0.27% VDD, 0.29% VSS | same |
| Static drop, top share at workload power | 2.0% | 1.74% VDD, 1.74% VSS | same |
| Static drop at 1.25 x workload power, both levels added | 3% per rail | 1.35% VDD, 1.47% VSS by the project's solver | same |
| Static drop at 1.25 x shift power (10 ns, half of the chain bits changing each cycle), both levels added | 3% per rail | 0.68% VDD, 0.77% VSS by the project's solver | same |
| Scan shift through every chain, routed netlists | all chains | 8 of 8 at each level, the cluster's as the hand-off's chain table gives them | same |
| BIST from the TAP on the routed cluster | all 80 macros | done 0xff, 0 of 80 failed, every instruction's register length as described | same |
| Control outputs after reset, four-state | never unknown | none unknown at either level | same |
| Hand-off timing views against the routed netlist | 1% or 2 ps | 15 modes and corners, worst 2.8 ps at `ring_out_data[14]` within its 1% | same |
| Hand-off constraints against the sign-off's | 0.1 ps | 0.000 ps in every mode at SS, TT and FF | same |
| Hand-off abstract against the routed layout | exact | 467 of 467 pins inside their shapes, all metal covered | same |
| Coverage of lines and branches | 90% | partition 99.5% and 99.1%, cluster 99.7% and 99.6% | same |
| Mutants caught (all, control) | 85%, 70% | partition 86.7%, 95%; cluster 86.7%, 85% | same |
| DRC and LVS | clean | LVS clean at both levels; DRC clean on the windows that the deck samples (71 of 352 in the partition, 621 of 3,105 in the cluster), stock markers only; the memories have no layout | same |
| Partition cells | about 24,000 (first estimate; planned size now about 56,100 and 71,000) | 56,116 synthesized, 71,975 placed (miss of the estimate) | same |
| Top cells | about 14,000 (first estimate; planned size now about 20,900 and 28,800) | 20,882 synthesized, 28,179 placed (miss of the estimate) | same |
| Partition power, workload | estimate | 89.1 mW (SRAMs at the specification's estimates on top of their views) | same |
| Cluster power, workload | estimate | 722 mW | same |

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| rtl/release_1_1/ | release 1.1's copies of the units that it changes, under release 1.0's module names |
| designs/ | the partition's design description, and those of release 1.1 with its copies in place of release 1.0's files (the cluster's of release 1.0 is `design.json`) |
| tb/ | the cluster testbench, a directed testbench of the same top and the SRAM simulation models |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, unit benches and check inputs |
| constraints/ | SDC per level and mode |
| flow/ | floorplan, grid, placement, clock, routing and hand-off scripts per level, and release 1.1's settings |
| scripts/ | the project's own checks: netlist simulations, layout checks, flat timing, drop at 1.25 times power, hand-off timing views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification (release 1.1 in its section Area recovery), interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Use

    make ci          # the test command: the checks of continuous integration
    make             # both levels through the flow to GDS
    make signoff     # both levels to GDS, the sign-off command on each, then the project's own checks
    make signoff SIGNOFF_ARGS=--record   # the same, writing each level's figures to runs/signoff.csv
    make cluster-handoff   # GDS, LEF, Liberty, netlist, SPEF, SDC, chain and instruction lists and BSDL for the chip
    make cluster-manifest  # size, SHA-256 and writer of every hand-off file

Every synthesis and layout run of both levels is pinned to four threads,
so that a rebuild from a clean checkout repeats the signed-off layouts. The
release 1.0 run repeated the layouts of both levels built from the working
tree at the same commit, file for file.

To rebuild the hand-off set of release 1.0, check out 3280aaa and run
`make cluster-handoff cluster-manifest` (or the whole `make signoff`, which
builds and checks it). The set lands in `build/demapper_cluster/handoff`,
and its manifest must give the SHA-256 sums of the release's manifest in
`runs/` for every file but the GDS, whose date records change with each
stream-out (a stream compare finds the layouts equal). A second build from
the working tree at the same commit gave exactly that.

The sign-off command `signoff` is a tool that the project needs; it is
installed on the build machine and is not part of this repository. CI runs
the sources and bench checks of both levels, the mutation check of the
cluster (whose draw covers the partition's modules), line and branch
coverage of both levels, the partition through placement with the floorplan
check, the scan and four-state simulations of the placed partition and the
equivalence proof of its placed netlist, the early sign-off of the placed
partition and of the synthesized top, and the check of the TAP's BSDL
fragment. From a clean clone it took 19 to 22 minutes on this machine, most
of it in the mutation check.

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
top. Each check has a damaged input on which it must fail. The BSDL check of
the hand-off step fails on its damaged copy in continuous integration.
