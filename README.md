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

![routed cluster](runs/pictures/release_route.png)

Both levels are signed off. One `make signoff` from a clean checkout at
commit 6b20deb rebuilt both levels to GDS and ended **SIGNOFF PASS** at each
in all five modes, the partition with 27 checks and the cluster with 29
(its levels item included), and every one of the project's own checks
passed (run record: release run). The hand-off views come from the same
layouts (`make cluster-handoff`, integration notes in the documents). Both
levels hold more cells than the specification's estimates, which stand in
`signoff/pending` with their figures. The DRC deck of the sign-off checks a
sample of the windows at each level, and the memories have no layout.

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
| LLR vectors per cycle, sustained | 2.0 | 2.000 | bench `workload` in the cluster's sign-off, release run at 6b20deb |
| Latency, eq_data to llr_data | fixed | 85 cycles in every run | same |
| Window close to coefficient write | 96 cycles | within bound in every bench run (RTL assertion and LATE_COEFFICIENT) | same |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | release run, 6b20deb |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | same |
| Partition setup at SS, 5% OCV, all five modes | 0 ps | +1.1 ps | same |
| Partition hold at FF, all five modes | 0 ps | +5.9 ps | same |
| Top setup at SS, all five modes | 0 ps | +37.8 ps | same |
| Top hold at FF, all five modes | 0 ps | +10.5 ps | same |
| Flat timing of both levels, SS and FF, all modes | 0 ps | setup +22.3 ps (shift +194.5 ps), hold +9.7 ps | same |
| Clock-pin slew | 60 ps | partition 31.6 ps (TT), top 32.6 ps (TT) and 50.6 ps at SS (project check) | same |
| Partition utilization | 52% | 51.5% | same |
| Top channels | at most 10 um | 3.96 to 4.01 um, north channel 9.77 um | same |
| Outline | 6:1 | 6.030:1 (1,348.11 x 223.56 um) | same |
| SLVT share | at most 25% per level | 0% at both levels | same |
| Chain balance | within 2% per level | partition 1,687 to 1,694 (0.41%), cluster 14,010 to 14,065 (0.39%) | same |
| Static drop, partition share at workload power | 0.4% | 0.27% VDD, 0.29% VSS | same |
| Static drop, top share at workload power | 2.0% | 1.73% VDD, 1.73% VSS | same |
| Static drop at 1.25 x workload power, both levels added | 3% per rail | 1.34% VDD, 1.46% VSS by the project's solver; 2.50% and 2.53% from both levels' sign-off figures taken 1.25 times | same |
| Static drop at 1.25 x shift power (10 ns, half of the chain bits changing each cycle), both levels added | 3% per rail | 0.71% VDD, 0.76% VSS by the project's solver | check alone at 0692b8e, run on the layouts of the release run |
| Scan shift through every chain, routed netlists | all chains | 8 of 8 at each level | same |
| BIST from the TAP on the routed cluster | all 80 macros | done 0xff, 0 of 80 failed, IDCODE and bypass length 1 read | same |
| Control outputs after reset, four-state | never unknown | none unknown at either level | same |
| Coverage of lines and branches | 90% | partition 99.5% and 99.1%, cluster 99.7% and 99.6% | same |
| Mutants caught (all, control) | 85%, 70% | partition 86.7%, 95%; cluster 86.7%, 85% | same |
| DRC and LVS | clean | LVS clean at both levels; DRC clean on the windows that the deck samples (71 of 352 in the partition, 621 of 3,105 in the cluster), stock markers only; the memories have no layout | same |
| Partition cells | about 24,000 | 56,116 synthesized, 71,054 placed (miss) | same |
| Top cells | about 14,000 | 20,882 synthesized, 28,756 placed (miss) | same |
| Partition power, workload | estimate | 88.4 mW (SRAMs at the specification's estimates on top of their views) | same |
| Cluster power, workload | estimate | 717 mW | same |

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the cluster testbench and the SRAM simulation models |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, unit benches and check inputs |
| constraints/ | SDC per level and mode |
| flow/ | floorplan, grid, placement, clock, routing and hand-off scripts per level |
| scripts/ | the project's own checks: netlist simulations, layout checks, flat timing, drop at 1.25 times power, hand-off timing views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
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
release run repeated the partition's layout and the top's layout of the
same commit exactly.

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
