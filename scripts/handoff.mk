# timing views against the routed netlist
HANDOFF_TIMING_DIR := build/handoff_timing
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
handoff-timing: cluster-handoff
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

handoff-timing-fails: cluster-handoff
	@rm -rf $(HANDOFF_TIMING_FAILS)
	@$(call handoff_must_fail,slow_output,--pin llr_valid --type rising_edge --scale 1.1,$(SLOW_OUTPUT_REASON))
	@$(call handoff_must_fail,missing_setup,--pin eq_valid --type setup_rising --remove,$(MISSING_SETUP_REASON))
