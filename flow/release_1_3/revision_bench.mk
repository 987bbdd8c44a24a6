# revision testbench and patched unit testbenches, each on the patched RTL and on release 1.2's
REVISION_BENCH := tb/release_1_3/demapper_cluster_revision_tb.sv
REVISION_TOP := demapper_cluster_revision_tb
REVISION_RUNS := status_after_ring_reset status_during_reset status_write_ones idcode_after_trst idcode_after_tms_reset \
  idcode_paused_shift
REVISION_DESIGN := designs/demapper_cluster_1_3.json
REVISION_DESIGN_1_2 := designs/demapper_cluster_1_2.json
REVISION_MODELS := tb/macros/fakeregfile_64x64.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v
REVISION_DIR := $(BUILD)/revision_bench
ECO_FILE_LIST := flow/release_1_3/eco_file_list.py

# the lines that a run on release 1.2's RTL may fail with, and must: the revision field and the IDCODE version
REVISION_FAILURE := (STATUS of node [0-8] revision \[11:8\] reads 0, expected 2|IDCODE version \[31:28\] reads 1, expected 2)$$

PROJECT_CHECKS += revision-bench revision-bench-fails revision-unit-benches revision-unit-benches-fails
.PHONY: revision-bench revision-bench-fails revision-unit-benches revision-unit-benches-fails

# every run passes on the patched RTL: the simulator exits 0 and the last line is BENCH PASS, with no BENCH FAIL
revision-bench: $(ECO_COPIES)
	@mkdir -p $(REVISION_DIR)/patched
	@python3 $(ECO_FILE_LIST) --design $(REVISION_DESIGN) --extra $(REVISION_MODELS) $(REVISION_BENCH) \
	  > $(REVISION_DIR)/patched/files.f
	@failed=0; for run in $(REVISION_RUNS); do \
	  log=$(REVISION_DIR)/patched/$$run.log; \
	  if $(call run_bench,$(REVISION_DIR)/patched/files.f,$(REVISION_TOP),,+test=$$run +period_ns=0.8889,$$log) \
	    && test "$$(tail -n 1 $$log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $@ +test=$$run: $$(grep -E "^$$run: " $$log)"; \
	  else failed=$$((failed + 1)); tail -n 20 $$log; echo "FAIL $@ +test=$$run"; fi; \
	done; test $$failed -eq 0

# every run fails on release 1.2's RTL, on the revision field or the IDCODE version, and on nothing else
revision-bench-fails:
	@mkdir -p $(REVISION_DIR)/release_1_2
	@python3 $(ECO_FILE_LIST) --design $(REVISION_DESIGN_1_2) --extra $(REVISION_MODELS) $(REVISION_BENCH) \
	  > $(REVISION_DIR)/release_1_2/files.f
	@failed=0; for run in $(REVISION_RUNS); do \
	  log=$(REVISION_DIR)/release_1_2/$$run.log; \
	  $(call run_bench,$(REVISION_DIR)/release_1_2/files.f,$(REVISION_TOP),,+test=$$run +period_ns=0.8889,$$log); \
	  errors=$$(grep -c "^ERROR " $$log); expected=$$(grep -cE "^ERROR [0-9.]+ ns: .*$(REVISION_FAILURE)" $$log); \
	  if grep -q "^BENCH PASS" $$log; then failed=$$((failed + 1)); echo "FAIL $@ +test=$$run: passed release 1.2's RTL"; \
	  elif ! tail -n 1 $$log | grep -qE "^BENCH FAIL [1-9][0-9]* errors in $$run$$" || [ $$expected -eq 0 ] \
	    || [ $$expected -ne $$errors ]; then \
	    failed=$$((failed + 1)); grep "^ERROR " $$log | grep -vE "$(REVISION_FAILURE)" | head -n 5; tail -n 5 $$log; \
	    echo "FAIL $@ +test=$$run: not the failure expected ($$expected of $$errors errors on the revision)"; \
	  else echo "PASS $@ +test=$$run: $$(tail -n 1 $$log), every one on the revision: $$(grep -m 1 "^ERROR " $$log)"; fi; \
	done; test $$failed -eq 0

# the patched unit benches, each NAME:LIST:TOP:KIND, the list's paths from the root (KIND list) or from its own folder
# (local-list); a bench passes when the simulator exits 0 and its closing line counts no failure
REVISION_UNIT_BENCHES := tap:tests/unit/top/tap_controller.f:tap_controller_tb:list \
  top_registers:tests/unit/top/top_registers.f:top_registers_tb:list \
  partition_registers:tests/unit/memory/partition_registers.f:partition_registers_tb:local-list
revision_unit_verdict = ^($(1): )?[0-9]+ passed, 0 failed$$
# on release 1.2's RTL each fails, and every failed check is one of the values that the revision changes: the IDCODE
# of the TAP bench, the STATUS reads of the register benches
REVISION_UNIT_FAILURE := ^FAIL (at )?[0-9]+( ps)?: (IDCODE|STATUS|ALIGNED|writing [01]|core reset after|overrun after|ring reset clears|flag clear)

# $(call revision_unit_list,FOLDER,LIST,NAME,KIND,MORE): a bench's list with the patched copies, MORE keeping some
# committed
revision_unit_list = python3 $(ECO_FILE_LIST) --$(4) $(2) --eco $(ECO_SOURCES) $(5) > $(REVISION_DIR)/$(1)/$(3).f

revision-unit-benches: $(ECO_COPIES)
	@mkdir -p $(REVISION_DIR)/unit_patched
	@failed=0; for entry in $(REVISION_UNIT_BENCHES); do \
	  IFS=: read -r name list top kind <<< "$$entry"; \
	  $(call revision_unit_list,unit_patched,$$list,$$name,$$kind,) || exit 1; \
	  log=$(REVISION_DIR)/unit_patched/$$name.log; \
	  if $(call run_bench,$(REVISION_DIR)/unit_patched/$$name.f,$$top,,,$$log) \
	    && grep -qE "$(call revision_unit_verdict,$$top)" $$log && ! grep -q "^FAIL" $$log; then \
	    echo "PASS $@ $$name: $$(grep -E "$(call revision_unit_verdict,$$top)" $$log)"; \
	  else failed=$$((failed + 1)); tail -n 20 $$log; echo "FAIL $@ $$name"; fi; \
	done; test $$failed -eq 0

revision-unit-benches-fails: $(ECO_COPIES)
	@mkdir -p $(REVISION_DIR)/unit_release_1_2
	@failed=0; for entry in $(REVISION_UNIT_BENCHES); do \
	  IFS=: read -r name list top kind <<< "$$entry"; \
	  $(call revision_unit_list,unit_release_1_2,$$list,$$name,$$kind,--committed $(ECO_FILES_rtl)) || exit 1; \
	  log=$(REVISION_DIR)/unit_release_1_2/$$name.log; \
	  $(call run_bench,$(REVISION_DIR)/unit_release_1_2/$$name.f,$$top,,,$$log); \
	  summary=$$(grep -E "^($$top: )?[0-9]+ passed, [1-9][0-9]* failed$$" $$log); \
	  failures=$$(grep -c "^FAIL" $$log); expected=$$(grep -cE "$(REVISION_UNIT_FAILURE)" $$log); \
	  if grep -qE "$(call revision_unit_verdict,$$top)" $$log; then \
	    failed=$$((failed + 1)); echo "FAIL $@ $$name: passed release 1.2's RTL"; \
	  elif [ -z "$$summary" ] || [ $$expected -eq 0 ] || [ $$expected -ne $$failures ]; then \
	    failed=$$((failed + 1)); grep "^FAIL" $$log | grep -vE "$(REVISION_UNIT_FAILURE)" | head -n 5; tail -n 5 $$log; \
	    echo "FAIL $@ $$name: not the failure expected ($$expected of $$failures failed checks on the revision)"; \
	  else echo "PASS $@ $$name: $$summary, all on the revision: $$(grep -m 1 "^FAIL" $$log)"; fi; \
	done; test $$failed -eq 0
