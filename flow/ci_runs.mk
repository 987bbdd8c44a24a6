# checks of continuous integration, each entry RELEASE:TARGET: releases 1.0 and 1.1 are held to their lock, design and
# bench at both levels; release 1.2 runs its lock, design and bench at both levels, the mutation check and coverage,
# the matrix pipeline's testbench and the spacing of sums, the partition through placement with its equivalence
# proof, and the top's synthesis with its early sign-off and equivalence proof
CI_RUNS_1_2 := partition-sources cluster-sources coverage-partition coverage-cluster unit-matrix-pipeline \
  unit-matrix-pipeline-fails sum-spacing partition-place partition-equiv cluster-early-synthesis cluster-equiv-synthesis \
  cluster-equiv-synthesis-fails
CI_RUNS = 1.0:partition-sources 1.0:cluster-bench 1.1:partition-sources 1.1:cluster-bench $(addprefix 1.2:,$(CI_RUNS_1_2))
