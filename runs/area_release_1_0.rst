Area of the partition at release 1.0
====================================

Release 1.0 places 71,975 cells in each partition and synthesizes 56,126
(8,621 um2 of standard cells beside 5,535 um2 of macros), against the
specification's first estimate of 24,000. This record splits that size by
unit as the starting point of the area recovery of release 1.1.

Method
------

``make partition-unit-sizes`` synthesizes the partition at release 1.0
(the RTL of commit 3280aaa) at the slow corner with the
flow's register, polarity and clock-gating rules, but keeps every module
apart, so that each module's cells can be counted. Cells cannot then be
shared or merged across module edges, so the whole comes to 59,710 cells
(macros left out) against the flat synthesis's 56,116, and the register
count is the same, 13,530. ``scripts/area/unit_table.py`` sums the modules
into units, each module counted once for each of its instances. The delay
lines' register bits are counted from the flat synthesis's register record.

Cells per unit
--------------

Registers are flip-flops and latches. Area is standard-cell area without
the macros.

=============================  ======  =========  ==========
Unit                           Cells   Registers  Area (um2)
=============================  ======  =========  ==========
Spine stage                    943     360        149.6     
Frame schedule                 455     113        67.9      
Residual former                95      40         16.2      
Covariance accumulator         5,412   1,163      809.4     
Window buffer                  753     139        106.9     
Coefficient memory and fetch   2,214   663        340.1     
Detector inputs and schedule   1,171   525        201.5     
Whitener                       5,192   380        642.5     
K-best root (layer 0)          1,374   180        180.3     
K-best shared layer (layer 1)  1,944   310        259.8     
K-best layers 2 to 7           15,358  1,963      2,023.3   
Survivor lists, layers 0 to 7  4,790   752        640.9     
Target units, layers 1 to 6    8,349   687        1,054.7   
Search wiring                  20      0          1.6       
Per-vector delay lines         7,489   5,388      1,868.8   
LLR former                     624     122        81.3      
Equalizing delay               717     265        122.7     
BIST engine                    1,418   155        151.7     
Ring node and registers        1,365   322        193.7     
Partition wiring               27      3          2.7       
Detector                       46,311  10,307     6,954.8   
Other units                    13,399  3,223      1,960.8   
Partition                      59,710  13,530     8,915.7   
=============================  ======  =========  ==========

The detector (the soft detector with its whitener, K-best search and LLR
former) holds 46,311 of these cells and 10,307 of the registers, and the
other units 13,399. About 14,000 of all cells are single inverters, because
the library's flip-flops have only an inverted output and synthesis keeps
every register at its own polarity, and 1,573 are clock gates.

Per-vector delay lines
----------------------

Each vector's W terms, priors, whitened samples and tag ride through
load-enabled registers that hop every four cycles, from the start to their
last use, because up to 18 vectors are in flight over the 71 cycles of the
search. The lines hold 5,388 register bits and 7,489 cells, 1.39 cells a
bit with their clock gates and inverters.

================  =============
Delay line        Register bits
================  =============
row_3             1,344        
carrier_b         1,200        
row_2             640          
carrier_a         560          
z_3_imag          286          
z_3_real          242          
row_1             192          
diagonal_2        176          
z_2_imag          176          
z_2_real          154          
tag               108          
z_1_imag          88           
z_1_real          66           
carrier_a_early   64           
z_0_imag          44           
diagonal_0        32           
diagonal_0_early  16           
all               5,388        
================  =============

``carrier_a`` and ``carrier_b`` hold W11 and W33 with the priors of the two
carriers (16 + 64 bits a hop), ``row_1`` to ``row_3`` the off-diagonal terms
of samples 1 to 3, and ``diagonal_0`` and ``diagonal_2`` W00 and W22. Of the
5,388 bits, 2,752 are W terms, 1,472 priors, 1,056 whitened samples and 108
tags.

Where the size is
-----------------

The K-best search's arithmetic (root, shared layer, six layers, their
survivor lists and the six target units) holds 31,815 cells, more than the
whole estimate. Each of its eight layers forms 16 children per vector (two
parents by eight levels) in four batches of four, so the search holds 32
error, square and metric lanes, the least that one vector every four cycles
allows when every child is scored. The delay lines are the largest part
that depends on the schedule rather than on the arithmetic.
