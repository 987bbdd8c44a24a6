Mutation survivors of the cluster bench
=======================================

The sign-off command's mutation check was run on the cluster configuration
with ``--only bench,mutants``. Its draw is the same as that of the whole
sign-off run made before this change, in which the bench caught 25 of the 30
mutants over all modules and 17 of the 20 in control logic.

Cause and fix
-------------

Of the five survivors over all modules, only mutant 6 changes what the ports
show. With ``ring_served`` inverted, the coefficient memory of partition 0
issues a MEM_CMD read again two cycles after it was served, while the request
is still up, and MEM_RDATA takes the word of the second read. A coefficient
write of the same row that becomes ready in the cycle between them is then
returned by the read, although the read took the port first. A ring write
sent with the same timing still goes before the coefficient write, so the two
commands meet the coefficient write in different orders. The specification
does not allow that, because the clk side makes a MEM_CMD access of either
kind in the first free cycle after its request is seen, and a coefficient
write and a ring write are performed in the order in which they become ready.

The bubbles run now races a read and a write of one W row of partition 0
with its coefficient write. The stream stands from the window's close until
the access has been served, so that no datapath read takes the port, and
every MEM_CMD data word leaves the bench at the same phase of ``clk``, so that
one offset from the close gives a read and a write the same request cycle.
The offset at which a read first returns the new row is bisected between 40
cycles before the close and 140 after it, and a write is then sent at that
offset and at the one before. The bubbles run on the RTL, and the check's own
run of mutant 6:

::

    partition 0, ring accesses against a coefficient write, by offset (r w ring first, R W coefficient first): -40r 140R 50r 95R 72R 61r 66R 63R 62r 62w 63W

    ERROR 32608.8 ns: partition 0: a ring write at offset 62 came before the coefficient write, a read after it
    partition 0, ring accesses against a coefficient write, by offset (r w ring first, R W coefficient first): -40r 140R 50r 95R 72R 61r 66R 63R 62R 61w 62w
    BENCH FAIL 1 errors in bubbles

The check's figures and the bubbles run, before and after:

==============================  =============  =============
Figure                          Before         After
==============================  =============  =============
caught over all modules         25 of 30       26 of 30
                                (83.3%)        (86.7%)
caught in control logic         17 of 20       17 of 20
                                (85%)          (85%)
bubbles run, cycles             24,486         38,512
bubbles run, LLR beats checked  2,112          6,839
==============================  =============  =============

Both bars now pass. The check still fails on its pending row, which names
the old miss and must be removed. The bench check passed all ten runs in the
same run, with 2.000 LLR vectors per cycle in the workload run. The ten runs
took 12.2 s together, and the mutation check 761 s. The partition's bench
check, which runs the same bench through partition 0, passed its ten runs at
2.000 LLR vectors per cycle.

Survivors
---------

The table gives every survivor of the draw. "Run" means that the mutation
was applied by hand to a copy of the RTL, or taken from the check's own
mutated netlist, and all ten bench runs were made on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 48 16

   * - No.
     - Mutant
     - Finding
     - Checked
   * - 6
     - coefficient memory ``ring_served`` inverted, partition 0
     - a served ring read is issued again, as above
     - caught by bubbles, run
   * - 10
     - lower saturation bound of ``partial21``, constant bit 0 inverted
     - the comparison with ``-high`` instead of ``-high - 1`` differs only at ``-high - 1``, where both branches return that value, so no output changes
     - reasoned, run
   * - 23
     - equalizing delay of partition 5 writes its even entry on every word
     - partition 5 is at hop 2 and delays a result by four cycles, and results come at least four cycles apart, so the next word overwrites the even entry only after the even word has left
     - reasoned, run
   * - 24
     - whitener ``z_imag`` bit 3 of sample 2 inverted, partition 2
     - the inverted output feeds the register's hold path, so the stored bit flips in every held cycle, and the search loads it a fixed even number of flips after the write
     - reasoned, run
   * - 26
     - ring node of partition 7 captures the command word in every cycle
     - the held address and write bit are used only in the cycle after a command that addresses the node, when the capture takes that same word
     - reasoned, run
   * - 100
     - target unit coefficient bit 4 stuck at 0, partition 4, layer 2
     - the unit of layer 2 forms the imaginary target of sample 1, to which a survivor's own level adds nothing, so the search ties its chosen coefficient to 0 and the hold loads 0 at every coefficient load, two cycles before each finish; the bit is 1 only from power-up to the first load, before reset
     - reasoned, run
   * - 101
     - slot schedule of partition 4 takes beats before the first marker
     - the spine head drops every beat before the aligning beat, which carries the marker, so no lane beat precedes it after a reset
     - reasoned, run
   * - 108
     - reset value of the coefficient watch stuck at 0, partition 4
     - the value is 0 already
     - reasoned, run

Mutants 10, 23, 24, 26, 100, 101 and 108 are equivalent at the ports under
the input rules of the specification. The check could not prove them, because
its analysis does not finish on a design of this size. Its proof of mutant
100 ended at its CPU limit of 20 s with an empty log. From a start of zeros
the hold stays 0 with or without the mutant.

Mutant 100 was first listed as a change of a carried target that no bench
run reached. No stimulus can reach it, because a survivor adds nothing of its
own level to an imaginary target (specification, section K-best search). A
monitor bound to all 48 target units, which is not kept in the repository,
was run with the ten bench runs from the all-ones start of the check and with
three workload runs from random starts. The units of layers 2, 4 and 6 took 0
at every one of their 123,290 to 123,546 coefficient loads over the ten runs,
and a nonzero hold met a finish only at the first clock edge (0.4 ns), before
``rst_n`` first rises at 120.3 ns. The units of the odd layers took 116,599 to
117,828 nonzero loads per layer. Partition 4, layer 2, in the workload run:

::

    WATCH ...gen_partition[4].u_partition.u_detector.u_search.gen_target[2].u_target.u_watch layer 2 loads 751 nonzero_loads 0 first_load 0.4 finishes 751 held_finishes 1 last_held 0.4 bit4_cycles 1 last_bit4 0.4
    WATCH rst_n first rise after low at 120.3
