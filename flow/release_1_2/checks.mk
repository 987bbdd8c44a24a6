# the spacing of sums at the matrix pipeline and the margin of the coefficient deadline, from the RTL that the
# top's design description lists (specification, sections Spacing at the matrix pipeline and Coefficient deadline)
SCHEDULE_DIR := $(BUILD)/schedule
SUM_SPACING := python3 flow/release_1_2/sum_spacing.py --design $(CLUSTER_JSON) --threshold 31
# the matrix pipeline's latency is read from the RTL unless MATRIX_LATENCY gives it
MATRIX_LATENCY ?=
DEADLINE_MARGIN := python3 flow/release_1_2/deadline_margin.py --design $(CLUSTER_JSON) --minimum 2 \
  $(if $(MATRIX_LATENCY),--latency $(MATRIX_LATENCY))

# runs of the cluster bench under the schedule monitor; tap streams no data
SCHEDULE_TESTS := workload bubbles tags noiseless low_snr align reset_core reset_ring bist_traffic
SCHEDULE_BENCH_FILES = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))' $(CLUSTER_JSON)) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,tb/macros/$(macro).v) tests/release_1_2/schedule_monitor.sv

PROJECT_CHECKS += sum-spacing sum-spacing-fails deadline-margin deadline-margin-fails schedule-runs
.PHONY: sum-spacing sum-spacing-fails deadline-margin deadline-margin-fails schedule-runs

$(SCHEDULE_DIR):
	@mkdir -p $@

sum-spacing: | $(SCHEDULE_DIR)
	@$(SUM_SPACING) > $(SCHEDULE_DIR)/sum_spacing.log || { cat $(SCHEDULE_DIR)/sum_spacing.log; false; }
	@sed -n '/^gaps over/,$$p' $(SCHEDULE_DIR)/sum_spacing.log

# partition 0's sums one cycle later come 30 cycles before partition 1's, which must fail
sum-spacing-fails: | $(SCHEDULE_DIR)
	@if $(SUM_SPACING) --shift 0=1 > $(SCHEDULE_DIR)/sum_spacing_fails.log; then \
	  echo "FAIL $@: the spacing check passed sums 30 cycles apart"; false; fi
	@grep -q "^FAIL sum spacing: minimum 30 cycles (partition 0 pair 0 to partition 1 pair 0)" \
	  $(SCHEDULE_DIR)/sum_spacing_fails.log || { tail -n 5 $(SCHEDULE_DIR)/sum_spacing_fails.log; \
	  echo "FAIL $@: not the failure expected"; false; }
	@echo "PASS $@: $$(tail -n 1 $(SCHEDULE_DIR)/sum_spacing_fails.log)"

deadline-margin: | $(SCHEDULE_DIR)
	@$(DEADLINE_MARGIN) > $(SCHEDULE_DIR)/deadline_margin.log || { cat $(SCHEDULE_DIR)/deadline_margin.log; false; }
	@sed -n '/^path at/,$$p' $(SCHEDULE_DIR)/deadline_margin.log

# a pipeline latency of 69 leaves one cycle at hop 4, which must fail
deadline-margin-fails: | $(SCHEDULE_DIR)
	@if python3 flow/release_1_2/deadline_margin.py --design $(CLUSTER_JSON) --minimum 2 --latency 69 \
	  > $(SCHEDULE_DIR)/deadline_margin_fails.log; then echo "FAIL $@: the deadline check passed one cycle"; false; fi
	@grep -q "^FAIL coefficient deadline: least margin 1 cycles at L = 69" $(SCHEDULE_DIR)/deadline_margin_fails.log \
	  || { tail -n 5 $(SCHEDULE_DIR)/deadline_margin_fails.log; echo "FAIL $@: not the failure expected"; false; }
	@echo "PASS $@: $$(tail -n 1 $(SCHEDULE_DIR)/deadline_margin_fails.log)"

# the bench's own verdict is printed, not judged: the sign-off command judges the bench, and reset_ring fails in
# this simulator through the bench's race on a clk edge (run record: cluster run reset_ring in the event simulator)
schedule-runs: | $(SCHEDULE_DIR)
	@printf '%s\n' $(SCHEDULE_BENCH_FILES) > $(SCHEDULE_DIR)/files.f
	@for test in $(SCHEDULE_TESTS); do \
	  $(call run_bench,$(SCHEDULE_DIR)/files.f,schedule_monitor,,+test=$$test,$(SCHEDULE_DIR)/$$test.log) \
	    || { tail -n 20 $(SCHEDULE_DIR)/$$test.log; echo "FAIL $@: $$test did not run to its end"; exit 1; }; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(SCHEDULE_DIR)/$$test.log) \
	    || { echo "FAIL $@: $$test has no bench verdict"; exit 1; }; \
	  echo "$$test: $$(grep -c '^schedule: ' $(SCHEDULE_DIR)/$$test.log) monitor lines, $$verdict"; \
	done
	@$(SUM_SPACING) $(foreach test,$(SCHEDULE_TESTS),--monitor $(SCHEDULE_DIR)/$(test).log) \
	  > $(SCHEDULE_DIR)/sum_spacing_runs.log || { grep -E "^(  |monitor|FAIL)" $(SCHEDULE_DIR)/sum_spacing_runs.log; false; }
	@grep -E "^(monitor|PASS)" $(SCHEDULE_DIR)/sum_spacing_runs.log
	@$(DEADLINE_MARGIN) $(foreach test,$(SCHEDULE_TESTS),--monitor $(SCHEDULE_DIR)/$(test).log) \
	  > $(SCHEDULE_DIR)/deadline_margin_runs.log || { grep -E "^(  |monitor|FAIL)" $(SCHEDULE_DIR)/deadline_margin_runs.log; false; }
	@grep -E "^(monitor|PASS)" $(SCHEDULE_DIR)/deadline_margin_runs.log

# the shared unit's survivor list never ranks the second parent's child first at CANDIDATES = 2, which makes the
# partition's mutant 4 equivalent; the false claim of the second task must fail
SHARED_ORDER_DIR := $(BUILD)/shared_order
PROJECT_CHECKS += shared-order-proof
.PHONY: shared-order-proof

shared-order-proof:
	@rm -rf $(SHARED_ORDER_DIR) && mkdir -p $(SHARED_ORDER_DIR)
	@sby --prefix $(SHARED_ORDER_DIR)/run -f tests/unit/detector/release_1_2/shared_order.sby prove \
	  > $(SHARED_ORDER_DIR)/prove.log 2>&1 || { tail -n 20 $(SHARED_ORDER_DIR)/prove.log; false; }
	@grep -E "DONE \(PASS" $(SHARED_ORDER_DIR)/prove.log | tail -n 1
	@if sby --prefix $(SHARED_ORDER_DIR)/run -f tests/unit/detector/release_1_2/shared_order.sby wrong_claim \
	  > $(SHARED_ORDER_DIR)/wrong_claim.log 2>&1; then echo "FAIL $@: the false claim was proved"; false; fi
	@grep -E "DONE \(FAIL" $(SHARED_ORDER_DIR)/wrong_claim.log | tail -n 1 \
	  || { tail -n 20 $(SHARED_ORDER_DIR)/wrong_claim.log; echo "FAIL $@: the false claim did not fail"; false; }
