# abstract and constraints against the routed top
HANDOFF_CHECKS_DIR := $(BUILD)/handoff_checks

.PHONY: handoff-lef handoff-lef-fails handoff-constraints handoff-constraints-fails

PROJECT_CHECKS += handoff-lef handoff-lef-fails handoff-constraints handoff-constraints-fails

handoff-lef handoff-lef-fails handoff-constraints handoff-constraints-fails: override THREADS = 2

$(HANDOFF_CHECKS_DIR)/fails:
	@mkdir -p $@

# the abstract stands for the set, which cluster-handoff writes at once
HANDOFF_SET := $(CLUSTER_HANDOFF)/demapper_cluster.lef
$(HANDOFF_SET): $(CLUSTER_FINAL_DB) $(CLUSTER_DIR)/final.gds $(CLUSTER_SDC_FILES) flow/demapper_cluster/handoff.tcl \
  flow/demapper_cluster/handoff_sdc.tcl flow/demapper_cluster/view_shares.py
	@$(MAKE) --no-print-directory cluster-handoff

# the abstract against the routed DEF: $(call handoff_lef,LEF,RESULT)
handoff_lef = $(PYTHON_EXE) scripts/handoff/lef_check.py --lef $(1) --def $(CLUSTER_DIR)/final.def \
  --netlist $(CLUSTER_DIR)/final.v --design $(CLUSTER) --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) \
  --macro-lef $(CLUSTER_VIEWS)/demapper_partition.lef --feeds $(CLUSTER_POWER_SOURCES) --out $(2)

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

# the modes and their constraints as the sign-off configuration lists them
HANDOFF_MODE_SDCS = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(m["name"] + " " + (m["sdc"][0] if len(m["sdc"]) == 1 else "unreadable") for m in modes))' $(CLUSTER_SIGNOFF))
HANDOFF_CORNERS := SS TT FF
HANDOFF_TOLERANCE := 0.1

# the hand-off writes the constraints of each corner with that corner's reference registers of the port budgets,
# so the worst slack is held to the same tolerance whichever registers the sign-off's constraints pick
HANDOFF_REFERENCE_TOLERANCE := $(HANDOFF_TOLERANCE)

# one session for each set of constraints, mode and corner: $(call handoff_timing,SDC,PROPAGATE,LIBRARIES,DIR)
handoff_timing = TIMING_SDC=$(1) TIMING_PROPAGATE=$(2) TIMING_DIR=$(4) LIB_FILES="$(3)" \
  CLUSTER_NETLIST=$(CLUSTER_DIR)/final.v CLUSTER_SPEF=$(CLUSTER_DIR)/final.spef \
  $(call run_layout,scripts/handoff/sdc_timing.tcl,$(4).log)

# the sign-off's constraints, the hand-off's and the hand-off's with the sign-off's registers:
# $(call handoff_modes,MODE_SDC_PAIRS,CORNERS,HANDOFF_SDC_PATTERN,DIR)
handoff_modes = set -- $(1); while [ -n "$$1" ]; do \
    mode=$$1; signoff_sdc=$$2; shift 2; \
    test -f $$signoff_sdc || { echo "$$mode has no constraints $$signoff_sdc"; exit 1; }; \
    for corner in $(2); do \
      handoff_sdc=$(subst CORNER,$${corner},$(subst MODE,$${mode},$(3))); \
      test -f $$handoff_sdc || { echo "the hand-off has no $$handoff_sdc"; exit 1; }; \
      case $$corner in SS) libs="$(SLOW_LIB_FILES)";; TT) libs="$(TYPICAL_LIB_FILES)";; FF) libs="$(FAST_LIB_FILES)";; \
        *) exit 1;; esac; \
      libs="$$libs $(CLUSTER_VIEWS)/demapper_partition_$$corner.lib"; \
      run=$(4)/$${mode}_$$corner; rm -rf $$run; mkdir -p $$run; \
      $(call handoff_timing,$$signoff_sdc,1,$$libs,$$run/signoff) || exit 1; \
      $(call handoff_timing,$$handoff_sdc,0,$$libs,$$run/handoff) || exit 1; \
      python3 scripts/handoff/sdc_compare.py rereference --handoff $$handoff_sdc --reference $$run/signoff/result.txt \
        --out $$run/rereferenced.sdc || exit 1; \
      $(call handoff_timing,$$run/rereferenced.sdc,0,$$libs,$$run/rereferenced) || exit 1; \
    done; \
  done

# $(call handoff_compare,MODES,CORNERS,DIR)
handoff_compare = python3 scripts/handoff/sdc_compare.py compare --dir $(3) --modes $(1) --corners $(2) \
  --tolerance $(HANDOFF_TOLERANCE) --reference-tolerance $(HANDOFF_REFERENCE_TOLERANCE) --out $(3)/result.txt

handoff-constraints: $(HANDOFF_SET)
	@case "$(HANDOFF_MODE_SDCS)" in ""|*unreadable*) echo "$(CLUSTER_SIGNOFF) gives no mode with one SDC each"; exit 1;; esac
	@$(call handoff_modes,$(HANDOFF_MODE_SDCS),$(HANDOFF_CORNERS),$(CLUSTER_HANDOFF)/$(CLUSTER)_MODE_CORNER.sdc,$(HANDOFF_CHECKS_DIR)/constraints)
	@$(call handoff_compare,$(filter-out %.sdc,$(HANDOFF_MODE_SDCS)),$(HANDOFF_CORNERS),$(HANDOFF_CHECKS_DIR)/constraints)

# the check of the functional mode at the slow corner on damaged hand-off constraints, which must fail on the figure
# named: $(call handoff_constraints_must_fail,NAME,FIGURE)
handoff_constraints_must_fail = dir=$(HANDOFF_CHECKS_DIR)/fails/$(1); \
  $(call handoff_modes,func constraints/$(CLUSTER)/func.sdc,SS,$$dir.sdc,$$dir) || exit 1; \
  if $(call handoff_compare,func,SS,$$dir) > /dev/null; then echo "the constraints check passed $(1)"; exit 1; fi; \
  grep -qE "^handoff sdc: [0-9]+ of [0-9]+ figures failed" $$dir/result.txt \
    || { echo "the constraints check did not finish on $(1)"; cat $$dir/result.txt; exit 1; }; \
  grep -E "^handoff sdc func SS $(2) .*FAIL$$" $$dir/result.txt \
    || { echo "the constraints check failed $(1) for another reason"; cat $$dir/result.txt; exit 1; }

handoff-constraints-fails: $(HANDOFF_SET) | $(HANDOFF_CHECKS_DIR)/fails
	@python3 scripts/handoff/damage.py clock-period $(CLUSTER_HANDOFF)/$(CLUSTER)_func_SS.sdc \
	  $(HANDOFF_CHECKS_DIR)/fails/clock_period.sdc clk 800.0
	@$(call handoff_constraints_must_fail,clock_period,setup)
	@python3 scripts/handoff/damage.py input-delay $(CLUSTER_HANDOFF)/$(CLUSTER)_func_SS.sdc \
	  $(HANDOFF_CHECKS_DIR)/fails/input_delay.sdc 'eq_data[0]' 450.0
	@$(call handoff_constraints_must_fail,input_delay,endpoints)

# timing views against the routed netlist
HANDOFF_TIMING_DIR := $(BUILD)/handoff_timing
HANDOFF_TIMING_JOBS ?= 3
HANDOFF_TIMING_RUNS := $(foreach mode,$(CLUSTER_MODES),$(foreach corner,$(CLUSTER_CORNERS),$(mode)_$(corner)))
HANDOFF_TIMING_SCRIPTS := scripts/handoff/port_timing.tcl scripts/handoff/compare_timing.py scripts/handoff/liberty.py

.PHONY: handoff-timing handoff-timing-runs handoff-timing-fails

PROJECT_CHECKS += handoff-timing handoff-timing-fails

handoff-timing handoff-timing-% $(HANDOFF_TIMING_DIR)/%: override THREADS = 1

# the routed netlist with its SPEF and the partition's view, then a wrapper of the cluster's view, both timed with the
# mode's constraints at the corner's libraries, and their port slacks compared:
# $(call handoff_timing_run,MODE,CORNER,VIEW,DIR)
handoff_timing_run = rm -rf $(4) && mkdir -p $(4); \
  TIMING_SIDE=netlist OUT_DIR=$(4)/netlist FINAL_DB=$(CLUSTER_FINAL_DB) FINAL_SPEF=$(CLUSTER_DIR)/final.spef \
    MODE_SDC=constraints/$(CLUSTER)/$(1).sdc LIB_FILES="$(call corner_lib_files,$(2))" \
    MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_$(2).lib \
    $(call run_layout,scripts/handoff/port_timing.tcl,$(4)/netlist.log) > /dev/null; \
  TIMING_SIDE=view OUT_DIR=$(4)/view VIEW_LIB=$(3) MODE_SDC=constraints/$(CLUSTER)/$(1).sdc \
    $(call run_layout,scripts/handoff/port_timing.tcl,$(4)/view.log) > /dev/null; \
  python3 scripts/handoff/compare_timing.py --view $(3) --library $(basename $(notdir $(3))) --netlist $(4)/netlist \
    --wrapper $(4)/view --label "$(1) $(2)" --report $(4)/report.txt --result $(4)/result.txt > /dev/null; \
  test -s $(4)/result.txt || echo "view $(1) $(2): the comparison did not finish, see $(4) FAIL" > $(4)/result.txt

handoff_view = $(CLUSTER_HANDOFF)/demapper_cluster_$(call shared_view_mode,$(1))_$(2).lib

handoff_run_mode = $(word 1,$(subst _, ,$*))
handoff_run_corner = $(word 2,$(subst _, ,$*))
handoff_run_view = $(call handoff_view,$(handoff_run_mode),$(handoff_run_corner))

$(HANDOFF_TIMING_DIR)/%/result.txt: $(HANDOFF_TIMING_SCRIPTS) FORCE
	@$(call handoff_timing_run,$(handoff_run_mode),$(handoff_run_corner),$(handoff_run_view),$(@D))

handoff-timing-runs: $(foreach run,$(HANDOFF_TIMING_RUNS),$(HANDOFF_TIMING_DIR)/$(run)/result.txt)
	@:

# the set is written first, so that the check holds the files that the chip gets
handoff-timing: $(HANDOFF_SET)
	@$(MAKE) --no-print-directory -j $(HANDOFF_TIMING_JOBS) handoff-timing-runs
	@cat $(foreach run,$(HANDOFF_TIMING_RUNS),$(HANDOFF_TIMING_DIR)/$(run)/result.txt) | tee $(HANDOFF_TIMING_DIR)/results.txt
	@! grep -q "FAIL$$" $(HANDOFF_TIMING_DIR)/results.txt

# the same check of func at the slow corner on two damaged copies of its view, one with the clock-to-output arcs of
# llr_valid 10% slower and one without the setup arc of eq_valid, each of which must fail on that arc
HANDOFF_TIMING_FAILS := $(HANDOFF_TIMING_DIR)/fails
damaged_view = $(HANDOFF_TIMING_FAILS)/$(1)/demapper_cluster_func_SS.lib
handoff_must_fail = dir=$(HANDOFF_TIMING_FAILS)/$(1); mkdir -p $$dir; \
  python3 scripts/handoff/damage_view.py $(call handoff_view,func,SS) $(call damaged_view,$(1)) $(2) || exit 1; \
  $(call handoff_timing_run,func,SS,$(call damaged_view,$(1)),$$dir/check); \
  if ! grep -q "FAIL$$" $$dir/check/result.txt; then echo "the check passed the view with $(1)"; exit 1; fi; \
  grep -E "^$(3)" $$dir/check/report.txt \
    || { echo "the check failed the view with $(1) for another reason, see $$dir/check/report.txt"; exit 1; }

SLOW_OUTPUT_REASON := llr_valid late clk rise differs by
MISSING_SETUP_REASON := arc missing from the view: eq_valid setup clk rise$$

handoff-timing-fails: $(HANDOFF_SET)
	@rm -rf $(HANDOFF_TIMING_FAILS)
	@$(call handoff_must_fail,slow_output,--pin llr_valid --type rising_edge --scale 1.1,$(SLOW_OUTPUT_REASON))
	@$(call handoff_must_fail,missing_setup,--pin eq_valid --type setup_rising --remove,$(MISSING_SETUP_REASON))
