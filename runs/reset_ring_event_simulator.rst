Cluster run reset_ring in the event simulator
=============================================

The cluster testbench's run ``reset_ring`` passes in Verilator and fails in
the event simulator on release 1.0 and release 1.1 alike, with one missing
``llr_valid``. No make target had run the cluster testbench in the event
simulator, and the earlier records do not give their command. The run is
now made by

::

    make -f scripts/simulation/reset_race.mk reset-race RACE_DESIGN=designs/demapper_cluster_1_1.json

which builds the file list from the design description, runs the locked
testbench through the tool layer's ``run_bench``, and runs it again inside
the probe ``scripts/simulation/reset_race_tb.sv`` in both simulators. The
probe reports every reset edge of the run, and ``make -f
scripts/simulation/reset_race.mk reset-race-waves`` writes waveforms of the
top, its reset paths and the partitions' ring registers in both simulators
and lists the signals whose values differ at the end of a time step
(``scripts/simulation/vcd_difference.py``).

::

    event simulator, designs/demapper_cluster_1_1.json, bench alone:
      ERROR 42847.3 ns: llr_valid 0, expected 1 (input beat 8595, latency 85)
      BENCH FAIL 1 errors in reset_ring

Where the simulators part
-------------------------

After the first 200 ns the two waveforms differ first in unknown bits of the
event simulator where Verilator holds 0: ``read_row`` and the LLR result
registers of partitions 3 and 4 during the first window (7,836 to 7,903 ns).
These registers have no reset, are written before they are used and never
reach a port while its valid bit is high. None is unknown after any ring
reset. With the event simulator's registers started at 0 instead of unknown,
no dumped signal is unknown at any time and the run fails with the same
line, so no unknown value takes part in the failure. The data buses were
left out of the comparison, because the bench's random filler on them
differs between the simulators from the first cycle on.

The first signal that differs in a known value is the spine's reset
register, and every difference that follows comes at a reset that the
testbench asserts exactly on a ``clk`` edge:

============  ==========================  ============================  =========  =========
Time (ns)     Step of ``reset_ring``      Signal, just after the edge   Event      Verilator
                                                                        simulator
============  ==========================  ============================  =========  =========
34,992.084    ``rst_n`` alone, test_mode  ``u_head.reset``              0          1
              high
41,693.820    ``ring_rst_n`` alone,       first stage of the top's      0          1
              test_mode high              clk-side ring reset
                                          synchronizer
42,770.964    all three resets            ``u_head.reset``              0          1
42,770.964    all three resets            bench: beat recorded at       8,595      none
                                          label 48,166
42,771.852                                ``llr_valid``                 1          0
42,847.3                                  checker at label 48,251       error      no LLR
                                                                                   expected
============  ==========================  ============================  =========  =========

The run asserts a reset on a ``clk`` edge six times (``rst_n`` twice,
``ring_rst_n`` four times), and only the last one changes the verdict.

Cause
-----

The failure is a race of the testbench within the ``clk`` domain. Each of
these resets is asserted by a task that resumes from an ``@(posedge clk)``
(the end of ``wait_outputs``, of ``settle_ring_reset`` or of a fork whose last
branch ended on such an edge) and drives ``rst_n`` or ``ring_rst_n`` with
blocking assignments. In the same time step the edge wakes the stream
driver, the output checker and the RTL registers. IEEE 1800-2017
(SystemVerilog), section 4.7 Nondeterminism, lets a simulator take those
processes in any order.

For the design both orders are legal outcomes of an asynchronous reset at a
clock edge. With test_mode high the reset passes the synchronizer's bypass
without a register, so the order decides whether the spine's reset register
takes it at this edge or at the next one. Either way the spine drops the
beat presented on this edge, because the reset is in force at the next edge.

The testbench depends on the order. ``assert_core_reset`` stops the file
stream and sets ``history_start`` to the label of the beat sent on this edge,
while the stream driver records that beat under the same label. In the last
reset of the run, ``core_reset`` is called from a fork, and the event
simulator runs the forked task after the processes that the edge woke. The
driver therefore records beat 8,595 as sent after the reset and the checker
expects its LLR 85 cycles later. Verilator runs the task first, the driver
sends a filler beat and nothing is expected. The one extra beat that the
event simulator checks is the LLR leaving on the reset's own edge, which its
checker compares before the task sets ``check_resume``. It matches the
model.

The rising edges of ``ring_clk`` and ``clk`` never fall in one time step
(3.8 + 5k ns and 0.444 + 0.888j ns), so no race between the two clocks takes
part. Note that the half period of ``clk`` is rounded to the 1 ps precision,
so the testbench runs ``clk`` at 0.888 ns in both simulators. ``reset_core`` asserts ``rst_n`` on a ``clk`` edge twice, with no file
beat at the reset's label, and its sweeps step a quarter period off the edge.

Evidence
--------

With ``+drop_reset_beat`` the probe takes a beat recorded at the reset's own
label back out of the expected stream, which is what the testbench records
when its task runs first. The event simulator then passes, and Verilator,
where no beat is recorded there, is unchanged.

=================================================  ===============================  ===============================
Run (``reset_ring``)                               Event simulator                  Verilator
=================================================  ===============================  ===============================
release 1.1, testbench alone                       FAIL, 1 error, 32,041 beats,     PASS, 32,040 beats, 54,622
                                                   54,624 lanes, 9,458 skipped      lanes, 9,458 skipped
release 1.1, probe                                 FAIL, the same error             PASS
release 1.1, probe with ``+drop_reset_beat``       PASS, 32,041 beats, 1 beat       PASS, 0 beats taken out
                                                   taken out
release 1.0 (``design.json``), the same three      FAIL, FAIL, PASS                 not run, PASS, PASS
release 1.1, registers started at 0                FAIL, the same error             not applicable
=================================================  ===============================  ===============================

``tests/unit/top/reset_edge_order_tb.sv`` holds the pattern alone: a task
that resumes on a ``clk`` edge and asserts the reset, in line and from a
fork, against a driver and a reset register on that edge.

=================  ====================================  ====================================
Call of the task   Event simulator                       Verilator
=================  ====================================  ====================================
in line            task first, register sees rst_n low   task first, register sees rst_n low
from a fork        driver first, register sees rst_n     task first, register sees rst_n low
                   high
=================  ====================================  ====================================

Icarus Verilog 13, on the same file, runs the driver first in both cases. All three orders
follow the standard, so the simulator is not at fault.

The other nine runs of the testbench pass in both simulators on release
1.1 with equal counts (for example ``workload`` 2,994 beats and ``low_snr``
9,732 beats in each), and none of them asserts a reset on a ``clk`` edge
except ``reset_core``.

Reset paths
-----------

The reset paths of the ring and of the top were read for an unknown value
that a ring reset could carry into the ``clk`` domain. ``reset_sync``
asserts at once and releases after two stages of its clock, or passes the
port with test_mode high. The spine's reset register has no reset of its own and
is unknown until the first ``clk`` edge, before the testbench checks. In
``top_registers``, ``ring_node`` and ``partition_registers`` the ring side
resets at the next ``ring_clk`` edge, the held command (address and write
bit) is used only under ``selected``, which is reset, and the ``clk`` side
takes the ring reset through two synchronizer stages and clears its
acknowledge, sticky and loading state on it. The registers without reset
(the seen copies of the toggles, ``clear_previous``) follow synchronized
values. The waveform scan above agrees: no signal of these modules is
unknown after start-up. No RTL change was made.

Not checked
-----------

- The miss stays listed. The testbench is locked, so the race was not taken
  out of it. Asserting the resets a quarter ``clk`` period off the edge, as
  the sweeps of ``reset_core`` do, would remove it.
- The waveforms hold the top, its reset paths, the ring registers of every
  partition and the ports and first level of partitions 3 and 4, not the
  partitions' datapaths, and their data buses were not compared.
- The event simulator's order for forked tasks was seen in the small bench
  and in this run, not taken from its documentation.
- The other nine runs were not run inside the probe in Verilator, and
  release 1.0's testbench was run in Verilator only inside the probe.
- Icarus Verilog ran the small bench only.
