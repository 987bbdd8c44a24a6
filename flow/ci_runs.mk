# checks of continuous integration on release 1.4: the partition's and the top's sources and benches, the mutation
# check of the cluster (whose draw covers the partition's modules), line and branch coverage of both levels, the
# matrix pipeline's testbench with the spacing of sums and the shared pair's assertion, the partition through
# placement with its early sign-off, the floorplan and scan check on the placed design and on a damaged copy, and
# the equivalence proof of its placed netlist, the top's synthesis with its early sign-off and equivalence proof, the
# TAP's descriptions, the directed bench's runs of the control ring after its reset on the RTL and on the RTL
# before the mend, and the unit benches of the top's TAP, register node, spine head and reset synchronizer with their
# damaged copies
# the checks run in lanes side by side, each lane's entries (RELEASE:TARGET) in order, because entries of one lane
# share a build folder or a sign-off folder; the lanes together keep the machine's cores busy
CI_LANE_MUTANTS := 1.4:cluster-sources
CI_LANE_COVERAGE := 1.4:coverage-partition 1.4:coverage-cluster 1.4:unit-matrix-pipeline 1.4:unit-matrix-pipeline-fails \
  1.4:sum-spacing 1.4:pair-owned 1.4:pair-owned-fails
CI_LANE_PARTITION := 1.4:partition-place 1.4:partition-early 1.4:partition-check 1.4:partition-check-fails \
  1.4:partition-equiv
CI_LANE_TOP := 1.4:cluster-early-synthesis 1.4:cluster-equiv-synthesis 1.4:cluster-equiv-synthesis-fails
CI_LANE_SOURCES := 1.4:partition-sources 1.4:tap-bsdl 1.4:tap-bsdl-fails 1.4:ring-reset-bench \
  1.4:ring-reset-bench-fails 1.4:unit-top-benches 1.4:unit-top-benches-fails
CI_LANES := MUTANTS COVERAGE PARTITION TOP SOURCES
CI_RUNS = 1.4:ci-lanes

CI_LANE_DIR := build/ci_lanes
.PHONY: ci-lanes

# each lane writes one log and one status file an entry; the lanes' verdicts follow in the order of the lists
ci-lanes:
	@rm -rf $(CI_LANE_DIR) && mkdir -p $(CI_LANE_DIR)
	@$(foreach lane,$(CI_LANES),( for run in $(CI_LANE_$(lane)); do \
	  release=$${run%%:*}; check=$${run#*:}; \
	  $(MAKE) --no-print-directory RELEASE=$$release $$check > $(CI_LANE_DIR)/$$release-$$check.log 2>&1; \
	  echo $$? > $(CI_LANE_DIR)/$$release-$$check.status; \
	done ) & ) wait
	@passed=0; failed=0; \
	for run in $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane))); do \
	  release=$${run%%:*}; check=$${run#*:}; \
	  echo "== $$check, release $$release"; cat $(CI_LANE_DIR)/$$release-$$check.log; \
	  if [ "$$(cat $(CI_LANE_DIR)/$$release-$$check.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$check"; else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "checks of the lanes: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
