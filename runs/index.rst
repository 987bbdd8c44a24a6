Runs
====

One row per run that decided something, newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty;
hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area or cells
   * - sizing of the candidate list
     - partition
     - synthesis
     - +5 ps (detector alone, estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 41,805 detector cells at K = 2
   * - cluster drop estimate
     - cluster
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 1.06% (estimate)
   * - partition first pass
     - partition
     - GDS, full sign-off
     - -120 ps (scan_in only)
     - -0.26 ns
     - +2.5 ps
     - 0
     - 0 router markers, deck clean but for stock markers
     - 70,942 cells, 86.6% utilization
   * - cluster first placement
     - cluster
     - placement
     - +17.8 ps
     - 0
     - not timed
     - n/a
     - n/a
     - 4,107 top flip-flops, center region at 41%
   * - mutation survivors
     - cluster
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 and 16 of 20 mutants caught

Records: sizing of the candidate list (``sizing_candidates.rst``), cluster
drop estimate (``cluster_drop_estimate.rst``), partition first pass
(``partition_first_pass.rst``), cluster first placement
(``cluster_first_placement.rst``), mutation survivors
(``mutation_survivors.rst``).
