Top at release 1.1, per unit
============================

The top of release 1.1, whose RTL is release 1.0's, was synthesized with
every module kept apart and the partition left a black box, so that each
unit's cells, registers and area can be read off:

::

    make RELEASE=1.2 cluster-unit-sizes CLUSTER_JSON=designs/demapper_cluster_1_1.json

The results are in ``build/release_1_2/cluster_units/demapper_cluster_1_1``
(the folder takes the name of the design description, so release 1.2's
own run writes ``demapper_cluster_1_2`` beside it). The partition is
declared from the ports of its own RTL with the ``blackbox`` attribute, as
the flow's synthesis of the top leaves it a box. The top holds 24,298
cells, 4,262 registers and 3,345.3 um2, and the matrix pipeline takes
21,763 of the cells (89.6%) and 2,959.4 um2 of the area (88.5%). A second
run on the same RTL gave the same figures to the cell.

Units of the top
----------------

=======================  ======  =========  ==========
Unit                     Cells   Registers  Area (um2)
=======================  ======  =========  ==========
Spine head               1,702   716        264.0
Ring node and registers  250     67         34.2
TAP and its registers    507     135        76.0
BIST control             12      2          1.4
Synchronizers            62      28         10.2
Matrix pipeline          21,763  3,314      2,959.4
Top wiring               2       0          0.1
Top                      24,298  4,262      3,345.3
=======================  ======  =========  ==========

The synchronizers are the two reset synchronizers of the top, the four
``sync_cell`` instances of the top registers and the 8-bit one of the
BIST status register. The TAP row holds the controller with its IDCODE and
BIST status registers, and BIST control is the BIST_CTRL register alone.

Matrix pipeline
---------------

Each column module holds one pair of multipliers, which is counted apart
from the rest of the column. The pipeline module's own registers are
grouped by name from the register record (``registers.tsv``) and counted at
the module's mean flip-flop area of 0.2916 um2 a bit. Their clock gates,
enable multiplexers and the output selects stay in the last row but one.

==============================  ======  =========  ==========
Matrix pipeline part            Cells   Registers  Area (um2)
==============================  ======  =========  ==========
Root units                      2,167   250        265.3
Column 0, logic                 2,830   501        377.0
Column 0, multiplier pair       2,459   330        360.7
Column 1, logic                 3,078   485        400.1
Column 1, multiplier pair       2,489   330        362.3
Column 2, logic                 3,383   431        427.8
Column 2, multiplier pair       2,461   330        360.6
Sum beats                       320     320        93.3
Tags                            21      21         6.1
Loading                         16      16         4.7
Diagonal inputs                 80      80         23.3
Held coefficients               80      80         23.3
Step delay and overrun          50      50         14.6
Root selects and shifts         18      18         5.2
Output register                 72      72         21.0
Pipeline logic and clock gates  2,239   0          213.9
Matrix pipeline                 21,763  3,314      2,959.4
==============================  ======  =========  ==========

The three multiplier pairs take 7,409 cells and 1,083.6 um2, the column
logic around them 9,291 cells and 1,204.9 um2, and the root units 265.3
um2. Of the pipeline module's 657 registers, the sum beats (``beat[0:3]``,
320 bits) are the largest group, and the step delay (``step_delay``, 49
bits, and ``overrun``) takes 50.

Against the flow's synthesis
----------------------------

The flow's synthesis of the same RTL (``make RELEASE=1.2 cluster-synth
CLUSTER_JSON=designs/demapper_cluster_1_1.json``) gives 20,890 cells, of
which 8 are the partitions, so 20,882 standard cells as the sign-off
records; 4,264 registers and 3,126.6 um2. Keeping the modules apart adds
3,416 cells (16.4%) and 218.7 um2 (7.0%) and takes two registers fewer.

Most of the difference is in the enabled registers. The flow's synthesis
gates 2,064 register bits with 367 clock gates, while the run with modules
apart gates 438 bits with 78. The enables of the column modules' registers
are bits of the pipeline's ``step`` vector that arrive through a port, and
the bits left without a gate hold their value through a multiplexer (1,359
more ``AO32x1`` and 1,797 more ``INVx1`` than in the flow's netlist). The
per-unit figures of such registers therefore carry a multiplexer that the
flow's netlist does not, and releases are compared by runs of the same
kind.

::

    cells 24306
    registers 4262
    area 3345.279
    Note: [SEQ-011] module demapper_cluster: 78 clock gates for 438 bits, of which 0 keep a multiplexer;
      no gate for 1 bits in small sets and 114 with a late or untimed enable
    (flow's synthesis) Note: [SEQ-011] module demapper_cluster: 367 clock gates for 2064 bits, of which
      0 keep a multiplexer; no gate for 3 bits in small sets and 11 with a late or untimed enable

The 24,306 cells of the report count the 8 partitions. The run with modules
apart drops the constraint of ``cluster.sdc`` line 129 (a maximum delay
from ``u_ring_reset_sync.stage*``, which the kept hierarchy names
differently), so that path is not bound by it there. The run's timing
estimate, -70.9 ps against the flow's -65.6 ps (ideal clocks, before
repair), ends at the head's reset register.

Hold buffers of the routed top
------------------------------

Release 1.1's routed top holds 3,829 hold buffers (2,697 ``BUFx2`` and
1,132 ``BUFx4``, 312.1 um2), against the 2,191 of release 1.0 (178.6 um2).
Neither the release record nor a sign-off report gives the count, so it was
taken from the routed netlist of the release 1.1 build
(``build/release_1_1/demapper_cluster/final.v``, the layout of 29,755
cells that the release record names) with

::

    python3 flow/release_1_2/hold_buffers.py build/release_1_1/demapper_cluster/final.v

which gives release 1.0's 2,191 on that release's routed netlist. The
sign-off folder ``build/signoff/demapper_cluster-1.1`` on the build machine
holds an earlier layout of the top with 3,214. Each buffer is counted for
the register at the end of its chain:

===============================  ===========  ===========
Load                             Release 1.0  Release 1.1
===============================  ===========  ===========
matrix pipeline, scan input      527          1,554
matrix pipeline, data input      15           402
spine head, data input           1,469        1,358
spine head, scan input           71           232
top registers                    10           62
TAP                              30           22
logic, buffers and ports         69           199
===============================  ===========  ===========

The growth of about 134 um2 lies in front of the matrix pipeline's
registers, mostly on their scan inputs.

After release 1.2's RTL
-----------------------

Once ``designs/demapper_cluster_1_2.json`` lists the new RTL, the same
target measures it and sets it beside this run:

::

    make RELEASE=1.2 cluster-unit-sizes \
      CLUSTER_UNIT_SIZES_BEFORE=build/release_1_2/cluster_units/demapper_cluster_1_1

The table then gives the cells, registers and area of both releases with
the change of cells, for the units and for the parts of the matrix
pipeline. A module of the new RTL whose name starts with ``matrix_`` and
is not one of today's gets a row of its own, and the script fails on any
other unknown module. Run on release 1.2's description while it still
lists release 1.1's files, it gives a change of 0 in every row.

Not checked
-----------

- The areas of the pipeline module's register groups are at the module's
  mean flip-flop area; the netlist of this run is not written, so their
  gates and multiplexers are not assigned to them.
- No layout was run. The hold buffer count comes from the build's routed
  netlist, not from a sign-off report.
- The synthesis with modules apart is not the flow's and is not checked
  for equivalence.
