Candidate list length from the first synthesis
==============================================

The candidate list length ``CANDIDATES`` sets the size of the K-best search
and never its throughput. It is chosen within 2 to 6 so that the partition
comes nearest the specification's estimate of 24,000 cells.

Method
------

The detector (``soft_detector``) was synthesized alone at the slow corner at
888.9 ps with clock gating, with ``CANDIDATES`` overridden for the experiment
only. The rest of the partition was synthesized with the detector as a black
box (13,671 cells, timing met). Figures are the synthesis tool's estimates
before layout.

Results
-------

===  ===============  =========  ===========  =========  ===================
K    Detector cells   Registers  Area (um2)   Slack ps   Partition cells
===  ===============  =========  ===========  =========  ===================
2    47,427           10,307     6,942        +9         61,098
3    60,083           11,765     8,686        +11        73,754
4    77,222           13,223     10,835       +3         90,893
5    96,892           14,744     13,537       +5         110,563
6    116,364          16,202     16,208       +15        130,035
===  ===============  =========  ===========  =========  ===================

The detector alone closed at 820 ps for K = 4 and 6, so its stages have
about 8% of margin.

Decision
--------

Every value of K gives a partition well above the estimate. K = 2 comes
nearest (61,098 cells, 2.5 times the estimate) and is the only value whose
synthesized partition stays within 1.5 times the 48,000 cells that the
specification's limits plan, so ``CANDIDATES`` is set to 2.

The size goes into 2K squarers and about 3K^2 metric comparisons per layer,
and about 5,400 register bits that carry each vector's W row, priors, z and
tag through the roughly 18 vectors in flight. The estimate of 24,000 cells
is not met at any K. This stays listed as a miss with its figure until a
leaner detector is built, and the size table is to be repeated then.
