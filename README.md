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

![routed partition](runs/pictures/partition_route.png)

The design is **not signed off**. The partition has been routed to GDS and
run through the sign-off command once; the top is placed. Every miss stands
in `signoff/pending` with its figure, and the runs are in `runs/index.rst`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| LLR vectors per cycle, sustained | 2.0 | 2.000 | bench `workload` |
| Latency, eq_data to llr_data | fixed | 85 cycles, constant | bench `workload` |
| Window close to coefficient write | 96 cycles | within bound in every bench run (assertion and status bit) | all bench runs |
| Partition setup, SS, 5% OCV | 0 ps | -120 ps, on the scan_in path only | partition first pass |
| Partition hold, FF | 0 ps | +2.5 ps | partition first pass |
| Top setup after placement, SS | 0 ps | +17.8 ps (no clock tree yet) | cluster first placement |
| Partition cells | about 24,000 | 70,942 placed at CANDIDATES = 2 | sizing of the candidate list, partition first pass |
| Top cells | about 14,000 | about 20,250 synthesized | cluster first placement |
| Partition utilization | 52% | 86.6% | partition first pass |
| Outline | 6:1 | 6.07:1 (1,055.6 x 173.9 um) | cluster first placement |
| Static drop, partition share | 0.4% | 0.56% | partition first pass |
| Static drop, top share | 2.0% | 1.06% (estimate on planned power) | cluster drop estimate |
| Chain balance | within 2% | partition 1,644 to 1,656 flops (0.7%), top 513 to 514 | partition first pass, cluster first placement |
| SLVT share | at most 25% | 0% (synthesis is given LVT and RVT cells only) | by construction |
| Mutants caught | 85% and 70% | 83.3% (25 of 30) and 80% (16 of 20) | mutation survivors |
| DRC, LVS of the partition | clean | clean (stock markers only) | partition first pass |

Power measured on the partition (86.1 mW in the workload, SRAMs at the
specification's estimates) is about twice the figure that the top's drop
estimate assumed, so that estimate has to be repeated with measured power.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the cluster testbench and the SRAM simulation models |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated cases, unit benches and check inputs |
| constraints/ | SDC per level and mode |
| flow/ | floorplan, grid, placement, clock and routing scripts per level |
| scripts/ | the project's own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Use

    make ci          # the test command: the checks of continuous integration
    make             # both levels through the flow
    make signoff     # every level to GDS and through the sign-off command

The sign-off command `signoff` is a tool that the project needs; it is
installed on the build machine and is not part of this repository. CI runs
the sources and bench checks of both levels and the mutation check of the
cluster (whose draw covers the partition's modules), the partition through
placement with the floorplan check and the equivalence proof of its placed
netlist, the early sign-off of the placed partition and of the synthesized
top. It took about 20 minutes on this machine, most of it in
the mutation check.
