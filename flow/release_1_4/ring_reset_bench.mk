# runs of the directed bench on the control ring after its reset, on the RTL and on the RTL before the mend
RING_RESET_BENCH := tb/release_1_2/demapper_cluster_directed_tb.sv
RING_RESET_TOP := demapper_cluster_directed_tb
RING_RESET_RUNS := ring_reset_release ring_reset_memory mem_rdata_kept
RING_RESET_DESIGN := designs/demapper_cluster_1_2.json
RING_RESET_MODELS := tb/macros/fakeregfile_64x64.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v
RING_RESET_DIR := $(BUILD)/ring_reset_bench
RING_BEFORE_MEND := tests/release_1_4/ring_before_mend.patch
RING_BEFORE_MEND_SOURCES := $(RING_RESET_DIR)/before_mend/source
RING_FILE_LIST := flow/release_1_3/eco_file_list.py

# the errors that each run may fail with on the RTL before the mend, and must: its own check's
RING_RESET_CHECK_ring_reset_release := ring words after ring_rst_n \(first command on edge [0-9]|node [0-8] register [0-9a-f]+ reads [0-9a-f]+ after the accesses from the release of ring_rst_n
RING_RESET_CHECK_ring_reset_memory := W row 0 of partition [0-7] reads [0-9a-f]+ after a (write|read) of row|lane [01] LLRs [0-9a-f]+, expected [0-9a-f]+, beat [0-9]+ \(partition [0-7] pair 0\)
RING_RESET_CHECK_mem_rdata_kept := MEM_RDATA of partition [0-7] reads [0-9a-f]+ after [^,]*write[^,]*, expected the word of the last read

PROJECT_CHECKS += ring-reset-bench ring-reset-bench-fails
.PHONY: ring-reset-bench ring-reset-bench-fails

# every run passes on the RTL: the simulator exits 0 and the last line is BENCH PASS, with no BENCH FAIL
ring-reset-bench:
	@mkdir -p $(RING_RESET_DIR)/mended
	@python3 $(RING_FILE_LIST) --design $(RING_RESET_DESIGN) --extra $(RING_RESET_MODELS) $(RING_RESET_BENCH) \
	  > $(RING_RESET_DIR)/mended/files.f
	@failed=0; for run in $(RING_RESET_RUNS); do \
	  log=$(RING_RESET_DIR)/mended/$$run.log; start=$$(date +%s); \
	  if $(call run_bench,$(RING_RESET_DIR)/mended/files.f,$(RING_RESET_TOP),,+test=$$run +period_ns=0.8889,$$log) \
	    && test "$$(tail -n 1 $$log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $@ +test=$$run in $$(($$(date +%s) - start)) s: $$(grep -m 1 -E "^$$run: [0-9]+ [a-zA-Z]" $$log)"; \
	  else failed=$$((failed + 1)); grep "^ERROR " $$log | head -n 5; tail -n 5 $$log; echo "FAIL $@ +test=$$run"; fi; \
	done; test $$failed -eq 0

# $(call ring_reset_fails_run,RUN): the run fails on the RTL before the mend, on its own check and on nothing else
define ring_reset_fails_run
log=$(RING_RESET_DIR)/before_mend/$(1).log; start=$$(date +%s); \
$(call run_bench,$(RING_RESET_DIR)/before_mend/files.f,$(RING_RESET_TOP),,+test=$(1) +period_ns=0.8889,$$log); \
errors=$$(grep -c "^ERROR " $$log); expected=$$(grep -cE "^ERROR [0-9.]+ ns: ($(RING_RESET_CHECK_$(1)))" $$log); \
if grep -q "^BENCH PASS" $$log; then failed=$$((failed + 1)); echo "FAIL $@ +test=$(1): passed the RTL before the mend"; \
elif ! tail -n 1 $$log | grep -qE "^BENCH FAIL [1-9][0-9]* errors in $(1)$$" || [ $$expected -eq 0 ] \
  || [ $$expected -ne $$errors ]; then \
  failed=$$((failed + 1)); grep "^ERROR " $$log | grep -vE "$(RING_RESET_CHECK_$(1))" | head -n 5; tail -n 5 $$log; \
  echo "FAIL $@ +test=$(1): not the failure expected ($$expected of $$errors errors on its check)"; \
else echo "PASS $@ +test=$(1) in $$(($$(date +%s) - start)) s: $$(tail -n 1 $$log), every one on its check: \
$$(grep -m 1 "^ERROR " $$log | cut -c 1-150)"; fi;
endef

# the two ring files before the mend, as copies made by the committed patch with no fuzz or offset
ring-reset-bench-fails:
	@rm -rf $(RING_RESET_DIR)/before_mend && mkdir -p $(RING_RESET_DIR)/before_mend
	@flow/release_1_3/eco_apply.sh $(RING_BEFORE_MEND) $(RING_BEFORE_MEND_SOURCES)
	@python3 $(RING_FILE_LIST) --design $(RING_RESET_DESIGN) --eco $(RING_BEFORE_MEND_SOURCES) \
	  --extra $(RING_RESET_MODELS) $(RING_RESET_BENCH) > $(RING_RESET_DIR)/before_mend/files.f
	@test "$$(grep -c '^$(RING_BEFORE_MEND_SOURCES)/rtl/ring/' $(RING_RESET_DIR)/before_mend/files.f)" = 2 \
	  || { echo "FAIL $@: $(RING_RESET_DIR)/before_mend/files.f does not take both copies"; false; }
	@failed=0; $(foreach run,$(RING_RESET_RUNS),$(call ring_reset_fails_run,$(run))) test $$failed -eq 0

# the partition node's unit bench runs with the other unit benches, and on the RTL before the mend it must fail on its
# checks of the mended reset alone: MEM_RDATA after writes, the access words while the request stands, and the data
# word of a command taken in reset
RING_UNIT_LIST := tests/unit/memory/partition_registers.f
RING_UNIT_FAILURE := ^FAIL [0-9]+: (MEM_RDATA keeps the last read after|access words held while the request stands|the data word of a command taken in reset|no access repeated by a ring reset that the clk side sees late|row 0 unchanged by ring resets that the clk side sees late)

PROJECT_CHECKS += unit-partition-registers-fails
.PHONY: unit-partition-registers unit-partition-registers-fails
unit-benches: unit-partition-registers

unit-partition-registers:
	@mkdir -p $(UNIT_BUILD)/partition_registers
	@$(call run_bench_local,$(RING_UNIT_LIST),partition_registers_tb,,,$(UNIT_BUILD)/partition_registers/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/partition_registers/bench.log,^[0-9]+ passed$(comma) 0 failed$$)

unit-partition-registers-fails:
	@rm -rf $(RING_RESET_DIR)/unit_before_mend && mkdir -p $(RING_RESET_DIR)/unit_before_mend
	@flow/release_1_3/eco_apply.sh $(RING_BEFORE_MEND) $(RING_RESET_DIR)/unit_before_mend/source
	@python3 $(RING_FILE_LIST) --local-list $(RING_UNIT_LIST) --eco $(RING_RESET_DIR)/unit_before_mend/source \
	  > $(RING_RESET_DIR)/unit_before_mend/files.f
	@log=$(RING_RESET_DIR)/unit_before_mend/bench.log; \
	$(call run_bench,$(RING_RESET_DIR)/unit_before_mend/files.f,partition_registers_tb,,,$$log); \
	summary=$$(grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" $$log); \
	failures=$$(grep -c "^FAIL" $$log); expected=$$(grep -cE "$(RING_UNIT_FAILURE)" $$log); \
	if [ -z "$$summary" ] || [ $$expected -eq 0 ] || [ $$expected -ne $$failures ]; then \
	  grep "^FAIL" $$log | grep -vE "$(RING_UNIT_FAILURE)" | head -n 5; tail -n 5 $$log; \
	  echo "FAIL $@: not the failure expected ($$expected of $$failures failed checks on the mended reset)"; false; \
	else echo "PASS $@: $$summary, every one on the mended reset: $$(grep -m 1 "^FAIL" $$log)"; fi
