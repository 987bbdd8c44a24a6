# unit testbenches of the top's TAP, register node, spine head and reset synchronizer
TOP_UNIT_BENCHES := unit-tap-controller unit-top-registers unit-spine-head unit-reset-sync
TOP_UNIT_DAMAGED := $(UNIT_BUILD)/top_damaged

PROJECT_CHECKS += unit-top-benches-fails
.PHONY: $(TOP_UNIT_BENCHES) unit-top-benches unit-top-benches-fails
unit-benches: $(TOP_UNIT_BENCHES)
unit-top-benches: $(TOP_UNIT_BENCHES)

unit-tap-controller:
	@mkdir -p $(UNIT_BUILD)/tap_controller
	@$(call run_bench,tests/unit/top/tap_controller.f,tap_controller_tb,,,$(UNIT_BUILD)/tap_controller/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/tap_controller/bench.log,^tap_controller_tb: [0-9]+ passed$(comma) 0 failed$$)

unit-top-registers:
	@mkdir -p $(UNIT_BUILD)/top_registers
	@$(call run_bench,tests/unit/top/top_registers.f,top_registers_tb,,,$(UNIT_BUILD)/top_registers/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/top_registers/bench.log,^top_registers_tb: [0-9]+ passed$(comma) 0 failed$$)

unit-spine-head:
	@mkdir -p $(UNIT_BUILD)/spine_head
	@$(call run_bench,tests/unit/top/spine_head.f,spine_head_tb,,,$(UNIT_BUILD)/spine_head/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/spine_head/bench.log,^spine_head_tb: [0-9]+ passed$(comma) 0 failed$$)

unit-reset-sync:
	@mkdir -p $(UNIT_BUILD)/reset_sync
	@$(call run_bench_local,tests/unit/memory/reset_sync.f,reset_sync_tb,,,$(UNIT_BUILD)/reset_sync/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/reset_sync/bench.log,^[0-9]+ passed$(comma) 0 failed$$)

# each bench on a copy of its unit with one fault, which it must fail: the IDCODE's part number, the LOADING
# default, the east lane's LLR tag taken from the west lane, and a synchronizer that releases without its stages;
# each line of the list gives the bench, its file list, the source and the edit
TOP_UNIT_FAULTS := tests/unit/top/faults.txt

unit-top-benches-fails:
	@rm -rf $(TOP_UNIT_DAMAGED) && mkdir -p $(TOP_UNIT_DAMAGED)
	@failed=0; while read -r bench list source edit; do \
	  folder=$(TOP_UNIT_DAMAGED)/$$bench; copy=$$folder/$$(basename $$source); mkdir -p $$folder; \
	  sed "$$edit" $$source > $$copy; \
	  if [ "$$(diff $$source $$copy | grep -c '^>')" != 1 ]; then failed=$$((failed + 1)); \
	    echo "FAIL $@: the edit of $$bench does not change exactly one line of $$source"; continue; fi; \
	  for file in $$(sed "s|^\.\./\.\./\.\./||" $$list); do \
	    if [ "$$file" = "$$source" ]; then echo $$copy; \
	    elif [ -e "$$file" ]; then echo $$file; else echo $$(dirname $$list)/$$file; fi; \
	  done > $$folder/files.f; \
	  grep -qx "$$copy" $$folder/files.f \
	    || { failed=$$((failed + 1)); echo "FAIL $@: $$bench's list does not take the damaged copy"; continue; }; \
	  $(call run_bench,$$folder/files.f,$${bench}_tb,,,$$folder/bench.log) < /dev/null; \
	  summary=$$(grep -E "[0-9]+ passed, [1-9][0-9]* failed$$" $$folder/bench.log); \
	  if [ -n "$$summary" ]; then echo "PASS $@ $$bench: $$summary"; \
	  else failed=$$((failed + 1)); tail -n 5 $$folder/bench.log; echo "FAIL $@: $$bench passed its damaged copy"; fi; \
	done < $(TOP_UNIT_FAULTS); test $$failed -eq 0
