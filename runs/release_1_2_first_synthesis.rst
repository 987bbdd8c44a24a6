Release 1.2 first synthesis
===========================

Release 1.2's matrix pipeline accepts a sum at any spacing of 31 cycles or
more (specification, section Area recovery of the top (release 1.2)). Its
levers were counted one at a time and each was measured by synthesis of the
pipeline alone with its modules kept apart, on the slow libraries with the
top's flow constraints. The whole top was then measured in the same way
(``make RELEASE=1.2 cluster-unit-sizes``, partition a black box) and by the
flow's own synthesis (``make RELEASE=1.2 cluster-synth``). W stays bit for
bit: every step passed the pipeline's testbench against the model at
spacings of 31 and 40, and the locked cluster testbench's ten runs.

Levers
------

==============================================  ========================  ========================
Lever                                           Counted                   Measured, pipeline alone
                                                                          (cells / registers /
                                                                          um2)
==============================================  ========================  ========================
release 1.1's pipeline                                                    20,875 / 3,316 / 2,887.2
one multiplier pair fewer                       about -2,477 cells, -330  -2,136 / -291 / -333.5
                                                registers, +88 OR bits,
                                                +38 registers
one shifter, adder and saturation for the       -500 to -700 cells        -1,275 / -5 / -119.4
shared pair's two columns
registers merged under the 31-cycle rule        -423 registers            -835 / -411 / -167.9
beat, shift and tag registers; pivot 1 with     -140 registers            -488 / -140 / -76.0
diagonal term 2
column 0's last products into the shared        -156 registers            -422 / -156 / -65.8
pair's row accumulators
latency 47 (L_31 squared on the first pair)     +70 select bits           +16 / -1 / +3.3
registers reused after their last read          -94 registers             -287 / -94 / -42.8
terms clamped where read again (input stage     +24 registers             +181 / +24 / +28.1
34 ps deeper otherwise)
17-bit diagonal registers                       -12 registers             +42 / -12 / +1.7
release 1.2's pipeline                                                    15,671 / 2,230 / 2,114.8
==============================================  ========================  ========================

Modules whose RTL did not change move by up to 70 cells between runs, so a
difference of a few tens of cells is noise of the synthesis. The measured
saving of the shared shifter and adder exceeds its rough count. One root
unit for all four pivots and a counter in place of the step delay were
counted and not built (specification, section Matrix pipeline at 31
cycles).

The top per unit
----------------

``make RELEASE=1.2 cluster-unit-sizes CLUSTER_UNIT_SIZES_BEFORE=build/release_1_2/cluster_units/demapper_cluster_1_1``,
after the same target on release 1.1's description:

=======================  =========  =========  ======  =============  =============  ==============  ==============
Unit                     Cells 1.1  Cells 1.2  Change  Registers 1.1  Registers 1.2  Area 1.1 (um2)  Area 1.2 (um2)
=======================  =========  =========  ======  =============  =============  ==============  ==============
Spine head               1,702      1,702      +0      716            716            264.0           264.0
Ring node and registers  250        249        -1      67             67             34.2            34.3
TAP and its registers    507        505        -2      135            135            76.0            76.1
BIST control             12         12         +0      2              2              1.4             1.4
Synchronizers            62         62         +0      28             28             10.2            10.2
Matrix pipeline          21,763     16,287     -5,476  3,314          2,230          2,959.4         2,169.4
Top wiring               2          2          +0      0              0              0.1             0.1
Top                      24,298     18,819     -5,479  4,262          3,178          3,345.3         2,555.4
=======================  =========  =========  ======  =============  =============  ==============  ==============

==============================  =========  =========  ======  =============  =============
Matrix pipeline part            Cells 1.1  Cells 1.2  Change  Registers 1.1  Registers 1.2
==============================  =========  =========  ======  =============  =============
Root units                      2,167      2,164      -3      250            250
Column 0, logic                 2,830      2,178      -652    501            265
Column 0, multiplier pair       2,459      2,530      +71     330            330
Column 1, logic                 3,078      2,924      -154    485            387
Column 1, multiplier pair       2,489      2,534      +45     330            330
Column 2, logic                 3,383      1,551      -1,832  431            190
Column 2, multiplier pair       2,461      0          -2,461  330            0
Sum beats                       320        240        -80     320            240
Tags                            21         7          -14     21             7
Loading                         16         16         +0      16             16
Diagonal inputs                 80         68         -12     80             68
Held coefficients               80         16         -64     80             16
Step delay and overrun          50         50         +0      50             50
Root selects and shifts         18         1          -17     18             1
Output register                 72         72         +0      72             72
Other registers                 0          8          +8      0              8
Pipeline logic and clock gates  2,239      1,928      -311    0              0
Matrix pipeline                 21,763     16,287     -5,476  3,314          2,230
==============================  =========  =========  ======  =============  =============

The flow's synthesis, which merges clock gates across modules, gives::

    release 1.1   cells 20890   registers 4264   area 3126.593   worst slack -65.6 ps
    release 1.2   cells 16213   registers 3178   area 2379.427   worst slack -41.1 ps

Both counts hold the eight partition boxes, so the top has 20,882 and
16,205 cells of its own, 22.4% fewer. The specification's first estimate of
14,000 is not met. The plan expected 16,000 to 17,500, and the count
confirms it: the arithmetic that W's exactness needs (84 real 20 by 17
products a sum) keeps four multipliers of about 1,250 cells each and two
root units of about 1,080, and the spine head (1,702 cells, 716 port
registers), the TAP and the ring node take a bit or a word every cycle, so
no rate argument applies to them. The figure stands in the pending list.
