Partition first pass to GDS
===========================

The partition (``CANDIDATES`` = 2) was taken from synthesis through
floorplan, scan, placement, clock tree, routing and the GDS merge, and the
sign-off command was run on it in all five modes. The outline was the one
sized from the plan's 24,000 cells (122.2 x 162.0 um), because the routed
partition is what fixes the outline.

.. image:: pictures/partition_route.png
   :width: 300

Sign-off
--------

21 checks passed, among them bench, gate-level simulation from random
starts, equivalence, structure, crossings, placement, routing (no router
marker), DRC (only the markers that stock blocks also have), LVS, power,
electrical, sdc, constrained and exceptions. These failed:

::

    FAIL  slack   setup/func/SS: -0.12042 ns, scan_in[0] to u_registers.u_node.out_valid$_SDFF_PP0_/SI;
                  3 of 28623 endpoints miss
    FAIL  clocks  slew/func/TT: 179.62 ps (at most 60), u_bist.issue_enable[2]$_DFF_P_/CLK; 113 of 13211 pins over
                  port_skew/func/SS/clk: 0.048878 ns (at most 0.044445), u_spine.llr_out_valid$_DFF_P_/CLK
    FAIL  ir      drop/VDD: 0.55771 % (at most 0.4), 3.9 mV at u_covariance.u_bank[2].u_macro
    FAIL  rtl     538 of 13538 registers' next states differ from the RTL: u_delay.stage_pointer[2], ...
    ERROR coverage, mutants (the bench failed on the RTL as the mutation flow read it; since mended)

Figures
-------

========================  ==============  ======================
Figure                    Value           Target
========================  ==============  ======================
placed cells              70,942          about 24,000
cell area                 10,985 um2
utilization               86.6%           52%
setup slack, SS           -120 ps         0 (scan_in path only)
hold slack                +2.5 ps         0
clock latency, skew       275 ps, 111 ps
power (workload)          86.1 mW         estimate (SRAMs at the
                                          specification's figures)
static drop               0.56%           0.4% partition share
router markers            0               0
chains                    1,644 to 1,656  within 2%
========================  ==============  ======================

Diagnosis
---------

The only setup miss is the first flop of chain 0, whose scan input is timed
at speed in the at-speed modes although ``scan_en`` is 0 there; the top
already bounds its scan ports by the shift period in those modes, and the
partition's constraints need the same bound. The clock slew comes from one
BIST clock gate that drives 113 flops with no tree below it. The drop sits
at the covariance macros under the north row, where the M5 straps are
interrupted. The ``rtl`` check fails on registers that synthesis merged
(equal delay-line pointers and sorted levels of the search), which the
equivalence check proves; they need keeping in synthesis or a listed reason.

The outline is the largest miss: the partition synthesizes to about 55,000
cells against the plan's 24,000, so the core must grow to about 31,800 um2
for 52% utilization, and the cluster outline with it (6:1). That is the next
floorplan.

Not run: antenna (the kit has no rules), levels and goals (not applicable),
record (no row yet).
