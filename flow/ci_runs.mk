# checks of continuous integration: releases 1.0 to 1.2 are held to their lock, design and bench at both levels;
# release 1.3 applies its patches first, then runs the mutation check and coverage on the patched RTL, its patched
# benches and the directed bench of the revision number, the TAP's descriptions from the patched RTL and the shared
# pair's assertion, beside release 1.2's matrix pipeline testbench and spacing of sums, the partition through
# placement with its equivalence proof, and the top's synthesis with its early sign-off and equivalence proof
# the checks run in lanes side by side, each lane's entries (RELEASE:TARGET) in order, because entries of one lane
# share a build folder or a sign-off folder; the lanes together keep the machine's cores busy, and every entry that
# makes the patched copies stands in one lane
CI_LANE_MUTANTS := 1.3:cluster-sources
CI_LANE_COVERAGE := 1.3:coverage-partition 1.3:coverage-cluster 1.2:unit-matrix-pipeline 1.2:unit-matrix-pipeline-fails \
  1.2:sum-spacing 1.3:pair-owned 1.3:pair-owned-fails
CI_LANE_PARTITION := 1.3:partition-place 1.3:partition-equiv
CI_LANE_TOP := 1.2:cluster-early-synthesis 1.2:cluster-equiv-synthesis 1.2:cluster-equiv-synthesis-fails
CI_LANE_SOURCES := 1.0:partition-sources 1.0:cluster-bench 1.1:partition-sources 1.1:cluster-bench 1.2:partition-sources \
  1.2:cluster-bench 1.3:partition-sources 1.3:eco-sources-fails 1.3:revision-bench 1.3:revision-bench-fails \
  1.3:revision-unit-benches 1.3:revision-unit-benches-fails 1.3:revision-tap-bsdl
CI_LANES := MUTANTS COVERAGE PARTITION TOP SOURCES
CI_RUNS = 1.3:eco-sources 1.3:ci-lanes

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
