# abstract and constraints against the routed top
HANDOFF_CHECKS_DIR := build/handoff_checks

.PHONY: handoff-lef handoff-lef-fails

PROJECT_CHECKS += handoff-lef handoff-lef-fails

handoff-lef handoff-lef-fails: override THREADS = 2

$(HANDOFF_CHECKS_DIR)/fails:
	@mkdir -p $@

# the abstract stands for the set, which cluster-handoff writes at once
HANDOFF_SET := $(CLUSTER_HANDOFF)/demapper_cluster.lef
$(HANDOFF_SET): $(CLUSTER_FINAL_DB) $(CLUSTER_DIR)/final.gds $(CLUSTER_SDC_FILES) flow/demapper_cluster/handoff.tcl \
  flow/demapper_cluster/handoff_sdc.tcl
	@$(MAKE) --no-print-directory cluster-handoff

# the abstract against the routed DEF: $(call handoff_lef,LEF,RESULT)
handoff_lef = $(PYTHON_EXE) scripts/handoff/lef_check.py --lef $(1) --def $(CLUSTER_DIR)/final.def \
  --netlist $(CLUSTER_DIR)/final.v --design $(CLUSTER) --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) \
  --macro-lef $(CLUSTER_VIEWS)/demapper_partition.lef --feeds $(CLUSTER_SIGNOFF) --out $(2)

handoff-lef: $(HANDOFF_SET)
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	@$(call handoff_lef,$(HANDOFF_SET),$(HANDOFF_CHECKS_DIR)/lef.txt) 2> $(HANDOFF_CHECKS_DIR)/lef.log \
	  || { cat $(HANDOFF_CHECKS_DIR)/lef.log; false; }

# the check on a damaged abstract, which must fail on the figure named: $(call handoff_lef_must_fail,NAME,FIGURE)
handoff_lef_must_fail = result=$(HANDOFF_CHECKS_DIR)/fails/$(1).txt; \
  if $(call handoff_lef,$(HANDOFF_CHECKS_DIR)/fails/$(1).lef,$$result) > /dev/null 2>&1; then \
    echo "the abstract check passed $(1)"; exit 1; fi; \
  grep -qE "^handoff lef: [0-9]+ of [0-9]+ figures failed" $$result || { echo "the abstract check did not finish on $(1)"; \
    cat $$result; exit 1; }; \
  grep -E "^handoff lef $(2) .*FAIL$$" $$result || { echo "the abstract check failed $(1) for another reason"; \
    cat $$result; exit 1; }

handoff-lef-fails: $(HANDOFF_SET) | $(HANDOFF_CHECKS_DIR)/fails
	@python3 scripts/handoff/damage.py pin-moved $(HANDOFF_SET) $(HANDOFF_CHECKS_DIR)/fails/pin_moved.lef 'eq_data[0]' 1.0
	@$(call handoff_lef_must_fail,pin_moved,pin shapes .*off: eq_data\[0\])
	@python3 scripts/handoff/damage.py obstruction-removed $(HANDOFF_SET) $(HANDOFF_CHECKS_DIR)/fails/obstruction_removed.lef M5
	@$(call handoff_lef_must_fail,obstruction_removed,cover M5)
