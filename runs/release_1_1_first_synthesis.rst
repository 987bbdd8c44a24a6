Release 1.1 first synthesis
===========================

The derivative's RTL (designs/demapper_partition_1_1.json) was synthesized by
the flow (``make RELEASE=1.1 partition-synth``) and by the per-unit run that
keeps every module apart (``make RELEASE=1.1 partition-unit-sizes``), and
both are set against release 1.0's. The flow's synthesis gives 47,038 cells
against 56,126, 10,811 registers against 13,530, and 7,070 um2 of standard
cells against 8,621 (12,604.6 and 14,155.7 um2 with the memories), 16.2%
fewer cells and 18.0% less cell area. The specification's estimate of 24,000
cells is not reached.

Levers, counted and measured
----------------------------

Each lever was counted from release 1.0's per-unit table (run record: area
of the partition at release 1.0) before it was built, with the selects and
registers that it adds. "Per module" is the run that keeps modules apart,
"flat" the flow's synthesis with that lever taken back, where a small lever
lies within the run-to-run spread of about 300 cells.

=============================================  ================  ==============  ====================
Lever                                          Counted (cells)   Per module      Flat
=============================================  ================  ==============  ====================
Second read of the W row for the late layers   -1,510            -1,952          -819 (-352 um2)
  (1,152 register bits, 192 clock gates)
Search logic that never changes an output      -1,850            -2,898          not taken apart
Time-shared target sums, LLR rounding          -870              -725            not taken apart
Widths from the model's bounds                 -50               -170            not taken apart
Covariance accumulator over four cycles        -2,250            -3,197          -3,294 (-569 um2)
Memory test by word compare                    -580              -600            -587 (-64 um2)
Equalizing delay                               -137              -170            -148 (-78 um2)
Window buffer from the bank outputs            -65               -131            +223 (-11 um2)
Frame schedule                                 -30               -43             -323 (-59 um2)
Whitener operand regrouping (not taken)        -140              -215            +306 (+12 um2)
=============================================  ================  ==============  ====================

The regrouped whitener was left out, because it made the flat synthesis
larger and cut the whitener's margin from 15 to 5 ps. A per-pair store of W
and priors in place of the per-vector copies was counted at about 9,000
cells more than it removes (design review, section Review of the
area-recovery plan) and not built.

Cells per unit
--------------

The run that keeps modules apart, release 1.0 against release 1.1. Units
whose RTL did not change move by up to 4% from one synthesis to the next
(the whitener's 207 cells). "Search wiring" now holds the second read's
192-bit register.

=============================  =========  =========  =======  =============  =============  ==============  ==============
Unit                           Cells 1.0  Cells 1.1  Change   Registers 1.0  Registers 1.1  Area 1.0 (um2)  Area 1.1 (um2)
=============================  =========  =========  =======  =============  =============  ==============  ==============
Spine stage                    943        943        +0       360            360            149.6           149.6         
Frame schedule                 455        414        -41      113            85             67.9            57.5          
Residual former                95         95         +0       40             40             16.2            15.6          
Covariance accumulator         5,412      2,191      -3,221   1,163          191            809.4           274.3         
Window buffer                  753        623        -130     139            78             106.9           87.0          
Coefficient memory and fetch   2,214      2,343      +129     663            681            340.1           355.2         
Detector inputs and schedule   1,171      1,169      -2       525            525            201.5           201.5         
Whitener                       5,192      4,985      -207     380            376            642.5           623.5         
K-best root (layer 0)          1,374      1,295      -79      180            161            180.3           167.7         
K-best shared layer (layer 1)  1,944      1,672      -272     310            274            259.8           224.4         
K-best layers 2 to 7           15,358     13,961     -1,397   1,963          1,764          2,023.3         1,833.0       
Survivor lists, layers 0 to 7  4,790      4,368      -422     752            652            640.9           582.7         
Target units, layers 1 to 6    8,349      6,302      -2,047   687            591            1,054.7         816.9         
Search wiring                  20         424        +404     0              192            1.6             73.2          
Per-vector delay lines         7,489      5,653      -1,836   5,388          4,040          1,868.8         1,403.9       
LLR former                     624        469        -155     122            122            81.3            67.0          
Equalizing delay               717        554        -163     265            199            122.7           93.7          
BIST engine                    1,418      819        -599     155            155            151.7           112.5         
Ring node and registers        1,365      1,374      +9       322            322            193.7           194.5         
Partition wiring               27         29         +2       3              3              2.7             2.8           
Detector                       46,311     40,298     -6,013   10,307         8,697          6,954.8         5,993.8       
Other units                    13,399     9,385      -4,014   3,223          2,114          1,960.8         1,342.7       
Partition                      59,710     49,683     -10,027  13,530         10,811         8,915.7         7,336.5       
=============================  =========  =========  =======  =============  =============  ==============  ==============

What limits the size
--------------------

Three designs were counted against the estimate:

- per-pair copies of W and priors in a shared store: all eight pairs are in
  flight and a pair's next window starts while its last vector is in layers
  4 to 7, so the store needs 16 entries and 16:1 and 8:1 read selects, about
  9,000 cells more than the 4,224 bits that it removes;
- the levers above, built: 47,038 cells;
- a search that scores only the levels nearest each target (enumeration in
  the order of the error): it would save up to half the 30 child lanes, but
  a prior of up to 255 lets a level several steps from the target win, so
  every level of every parent must be scored to give the model's LLRs bit
  for bit, and the design is not exact.

The floor is the search's arithmetic at the partition's rate. Each vector
needs 120 scored children (8 at the root, 16 in each later layer), 30 a
cycle at one vector every four cycles, each with its subtract, saturation,
square, metric add and place in a merge, and the eight survivor merges and
six target units behind them: 28,022 cells in the run above. The whitener's
eight multipliers (4,985), the per-vector lines that carry priors, z and the
early W terms through the 71 cycles (5,653) and the LLR former bring the
detector to 40,298, before the other units' 9,385. The row in
signoff/pending carries the figures.
