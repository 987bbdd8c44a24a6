Mutation survivors of the cluster bench
=======================================

The sign-off command's mutation check was run on the cluster configuration
with the bench runs as they stood (``--only bench,mutants``), three times as
the bench grew.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - No.
     - Mutant
     - Finding
   * - 6
     - coefficient memory ``ring_served`` inverted
     - a ring read is issued once more; it shows only if a coefficient write to the same row lands in between, and the ring-to-clk latency is not specified tightly enough to test it
   * - 10
     - lower saturation bound of a matrix term, constant bit 0 inverted
     - gives the same value for every input
   * - 23
     - equalizing delay stage 3 of partition 7 stuck at 1
     - partition 7 has no equalizing delay, so the stage drives nothing
   * - 24
     - whitener ``z_imag`` bit 3 of sample 2 inverted
     - the mutated register feeds its own hold input, so the stored bit flips every cycle and reads correctly when the search loads it four cycles after the write
   * - 26
     - ring node command capture enable stuck at 1
     - the held address is used only in the cycle after the command, as before

The command did not try the survivors for differences that no output uses,
because the design is too large for that analysis. A model run shows that a
steady inversion of the same whitener bit changes 81 of partition 2's 512
vectors in the workload run alone, so the bench would catch a real fault
there. No better test at the ports can catch these five, so the check stays
open with 25 of 30.
