Cluster placement with the routed partition
===========================================

The top was placed for the first time with views of the routed partition
(``make cluster-floorplan cluster-place``). The partition's LEF and its
Liberty for the slow, typical and fast corners were written from its routed
database with extracted wires, one corner a session, from its layout SDC
without the ports' driving cell. The outline did not move (1,055.646 x
173.88 um), and the bump feed points that the floorplan writes equal those of
the sign-off configuration. Timing is at the slow corner, with ideal clocks,
placement wires, 5% derates and 27 ps of setup uncertainty.

.. image:: pictures/cluster_place.png
   :width: 900

Scan ports at speed
-------------------

The first run missed setup by 740.5 ps on 4,636 endpoints after repair. Every
failing end lay on a scan path that only matters while the chains shift:

::

  scan_out[1] (output)                                     506.3 1246.9 -740.5 (VIOLATED)
  gen_partition[7].u_partition/scan_en (demapper_partition) 468.4 1106.3 -637.9 (VIOLATED)
  u_head.llr_data[171]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R)  795.4 1046.2 -250.8 (VIOLATED)

Each chain leaves P7 at the east end, and its scan output is on the west
edge, so the path crosses the whole stripe (about 1.2 ns of buffered wire).
``scan_en`` likewise fans out over the stripe to every partition and to the
top's scan flip-flops. The layout SDC now bounds ``scan_en`` by the shift
period of 10 ns, and the cluster's SDC bounds ``scan_in`` and ``scan_out`` by
it in every at-speed mode. Hold checks stay on all three, and the shift mode
holds the scan ports to their 40% budget.

With only these bounds, placement left the scan outputs slow for the shift
mode itself. A chain leaves P7 on a lockup latch that opens at the falling
edge, so at the shift period of 10 ns the crossing has 5,000 - 4,000 - 27 =
973 ps after that edge, and the buffers that repair had put in for the 10 ns
bound used more:

::

  scan_out[2] (output)                 5973.0 6197.3 -224.3 (VIOLATED)

Placement now times the shift mode beside the layout mode, both at the slow
corner, and repair then buffered the crossing to the shift budget.

==========================  ===========  ============  ================
Placed top, slow corner     First run    Scan bounds   With shift mode
==========================  ===========  ============  ================
Worst setup slack, layout   -740.5 ps    +25.7 ps      +17.8 ps
Total negative slack        -689.2 ns    0             0
Worst setup slack, shift    not timed    -224.3 ps     +163.3 ps
==========================  ===========  ============  ================

Each sign-off mode, read alone on the final placement, gives +17.8 ps in
func, capture, bist and tap, and +163.3 ps in shift. The worst paths are the
top's own, in the matrix pipeline:

::

  u_matrix.u_column1.pivot2[4]$_DFFE_PP_/D      826.6  808.7   17.8 (MET)
  u_matrix.u_column1.diagonal3[4]$_DFFE_PP_/D   826.6  808.7   17.8 (MET)
  u_matrix.u_column1.schur32[24]$_DFFE_PP_/D    826.6  808.7   17.9 (MET)

The first starts at ``u_matrix.step_delay[33]`` and passes 22 cells, among
them a full adder and an inverter with 19 loads, so that stage holds more
logic than the 12 to 16 levels planned for a stage.

Early sign-off
--------------

The first early run failed the check exceptions, because three exceptions of
the cluster's SDC shared their comment with a neighbor. Every exception now
has a comment of its own, and ``signoff run --early`` on the placed DEF gives
SIGNOFF PARTIAL, with lock, placement (taps), constrained, sdc and
exceptions passing. From an empty build directory of the top, ``make
cluster-early`` (views, synthesis, floorplan, placement and the early run)
took 188 s on four threads, 136 s of it in the early run.

Not checked
-----------

Hold was not timed, since placement loads only the slow corner. The clocks
are ideal, so the partition's own insertion delay (216 to 377 ps in its slow
view) is not yet balanced against the top's tree, and no clock tree, routing
or extraction has run on the top.
