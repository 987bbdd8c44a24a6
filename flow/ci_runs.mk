# checks of continuous integration, each entry RELEASE:TARGET: releases 1.0 and 1.1 are held to their lock, design and
# bench at both levels, and release 1.2 runs the checks of CI_RUNS_1_2
CI_RUNS_1_2 := partition-sources cluster-sources coverage-partition coverage-cluster partition-place partition-equiv \
  cluster-early-synthesis
CI_RUNS = 1.0:partition-sources 1.0:cluster-bench 1.1:partition-sources 1.1:cluster-bench $(addprefix 1.2:,$(CI_RUNS_1_2))
