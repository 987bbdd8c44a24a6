LAYOUT_CHECKS_DIR := $(BUILD)/layout_checks

.PHONY: layout-checks layout-checks-partition layout-checks-cluster flat-timing layout-checks-fails \
  layout-utilization-fails layout-slvt-fails layout-chains-fails layout-cluster-chains-fails \
  layout-channels-fails layout-outline-fails flat-timing-fails

PROJECT_CHECKS += layout-checks-partition layout-checks-cluster flat-timing layout-checks-fails

layout-checks: layout-checks-partition layout-checks-cluster flat-timing layout-checks-fails

# two threads a run, and two flat runs side by side
layout-% flat-% $(LAYOUT_CHECKS_DIR)/%: override THREADS = 2
FLAT_JOBS ?= 2

$(LAYOUT_CHECKS_DIR)/partition $(LAYOUT_CHECKS_DIR)/cluster $(LAYOUT_CHECKS_DIR)/fails $(LAYOUT_CHECKS_DIR)/flat:
	@mkdir -p $@

# routed layouts and the flow's own chain records
LAYOUT_PARTITION_DEF ?= $(PARTITION_DIR)/final.def
LAYOUT_PARTITION_SCAN ?= $(PARTITION_DIR)/scan_chains.tsv
LAYOUT_CLUSTER_DEF ?= $(CLUSTER_DIR)/final.def
LAYOUT_CLUSTER_SCAN ?= $(CLUSTER_DIR)/scan_chains.tsv
LAYOUT_PARTITION_LEF ?= $(CLUSTER_VIEWS)/demapper_partition.lef

# the SLVT cells are read too, although no flow uses them, so that a layout that holds some can still be read
SLVT_LEF := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

LAYOUT_CHECK_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SLVT_LEF=$(SLVT_LEF)
LAYOUT_PARTITION_ENV = $(LAYOUT_CHECK_ENV) CHECK_LEVEL=partition MACRO_LEFS="$(MACRO_LEFS)" \
  CHECK_DEF=$(LAYOUT_PARTITION_DEF) SCAN_RECORD=$(LAYOUT_PARTITION_SCAN)
LAYOUT_CLUSTER_ENV = $(LAYOUT_CHECK_ENV) CHECK_LEVEL=cluster MACRO_LEFS=$(LAYOUT_PARTITION_LEF) \
  CHECK_DEF=$(LAYOUT_CLUSTER_DEF) SCAN_RECORD=$(LAYOUT_CLUSTER_SCAN) \
  PARTITION_CHAINS=$(LAYOUT_CHECKS_DIR)/partition/chains.tsv
LAYOUT_CHECK_SCRIPTS := scripts/layout/checks.tcl scripts/layout/chains.tcl

# a check passes when its run reaches the closing count and no figure says FAIL: $(call layout_verdict,LEVEL,LOG)
layout_verdict = grep -E "^$(1) " $(2); grep -qE "^$(1): [0-9]+ of [0-9]+ figures failed" $(2) \
  || { echo "the $(1) check did not finish, see $(2)"; exit 1; }; \
  ! grep -qE "^$(1) .* FAIL" $(2)

# partition: utilization, SLVT share and chains
$(LAYOUT_CHECKS_DIR)/partition/inputs.stamp: FORCE | $(LAYOUT_CHECKS_DIR)/partition
	@test -f $(LAYOUT_PARTITION_DEF) || { echo "$(LAYOUT_PARTITION_DEF) is missing, the partition must be routed first"; false; }
	@flow/common/stamp.sh $@ $(LAYOUT_PARTITION_DEF) $(LAYOUT_PARTITION_SCAN) $(LAYOUT_CHECK_SCRIPTS) \
	  -- '$(LAYOUT_PARTITION_ENV)'

$(LAYOUT_CHECKS_DIR)/partition/checks.log: $(LAYOUT_CHECKS_DIR)/partition/inputs.stamp
	@echo "layout checks of $(LAYOUT_PARTITION_DEF)"
	@$(LAYOUT_PARTITION_ENV) CHAINS_OUT=$(LAYOUT_CHECKS_DIR)/partition/chains.tsv \
	  $(call run_layout,scripts/layout/checks.tcl,$@)

layout-checks-partition: $(LAYOUT_CHECKS_DIR)/partition/checks.log
	@$(call layout_verdict,partition,$<)

# cluster: channels, outline, SLVT share and chains, which count each partition's chain as its own check traced it
$(LAYOUT_CHECKS_DIR)/cluster/inputs.stamp: FORCE | $(LAYOUT_CHECKS_DIR)/cluster
	@test -f $(LAYOUT_CLUSTER_DEF) || { echo "$(LAYOUT_CLUSTER_DEF) is missing, the top must be routed first"; false; }
	@flow/common/stamp.sh $@ $(LAYOUT_CLUSTER_DEF) $(LAYOUT_CLUSTER_SCAN) $(LAYOUT_PARTITION_LEF) $(LAYOUT_CHECK_SCRIPTS) \
	  -- '$(LAYOUT_CLUSTER_ENV)'

$(LAYOUT_CHECKS_DIR)/cluster/checks.log: $(LAYOUT_CHECKS_DIR)/cluster/inputs.stamp $(LAYOUT_CHECKS_DIR)/partition/checks.log
	@echo "layout checks of $(LAYOUT_CLUSTER_DEF)"
	@$(LAYOUT_CLUSTER_ENV) $(call run_layout,scripts/layout/checks.tcl,$@)

layout-checks-cluster: $(LAYOUT_CHECKS_DIR)/cluster/checks.log
	@$(call layout_verdict,cluster,$<)

# flat timing, on each level's final netlist and SPEF as the sign-off command writes them
FLAT_PARTITION_DIR ?= build/signoff/$(PARTITION_RUN)
FLAT_CLUSTER_DIR ?= build/signoff/$(CLUSTER_RUN)
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_DIR)/layout/final.v
FLAT_CLUSTER_NETLIST ?= $(FLAT_CLUSTER_DIR)/layout/final.v
FLAT_PARTITION_SPEF_SS ?= $(FLAT_PARTITION_DIR)/parasitics/SS.spef
FLAT_PARTITION_SPEF_FF ?= $(FLAT_PARTITION_DIR)/parasitics/FF.spef
FLAT_CLUSTER_SPEF_SS ?= $(FLAT_CLUSTER_DIR)/parasitics/SS.spef
FLAT_CLUSTER_SPEF_FF ?= $(FLAT_CLUSTER_DIR)/parasitics/FF.spef
FLAT_MODES := func shift capture bist tap
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_INPUTS = $(FLAT_PARTITION_NETLIST) $(FLAT_CLUSTER_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_PARTITION_SPEF_$(corner)) $(FLAT_CLUSTER_SPEF_$(corner)))

$(LAYOUT_CHECKS_DIR)/flat/inputs.stamp: FORCE | $(LAYOUT_CHECKS_DIR)/flat
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "$$file is missing, the level must be signed off first"; exit 1; }; \
	done
	@flow/common/stamp.sh $@ $(FLAT_INPUTS) $(CLUSTER_SDC_FILES) scripts/layout/flat_timing.tcl \
	  -- '$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES)'

# one session for each mode and corner, as the sign-off command times them: $(call flat_run,MODE,CORNER,DIR,SDC)
flat_run = rm -f $(3)/result.txt; mkdir -p $(3); \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(3) FLAT_SDC=$(4) \
  LIB_FILES="$(if $(filter SS,$(2)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIB_FILES)" \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
  PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF_$(2)) \
  $(call run_layout,scripts/layout/flat_timing.tcl,$(3)/timing.log); \
  test -s $(3)/result.txt || echo "flat $(1) $(2) run did not finish, see $(3)/timing.log FAIL" > $(3)/result.txt

$(LAYOUT_CHECKS_DIR)/flat/%/result.txt: $(LAYOUT_CHECKS_DIR)/flat/inputs.stamp
	@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D))

.PHONY: flat-runs
flat-runs: $(foreach run,$(FLAT_RUNS),$(LAYOUT_CHECKS_DIR)/flat/$(run)/result.txt)
	@:

flat-timing:
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-runs
	@cat $(foreach run,$(FLAT_RUNS),$(LAYOUT_CHECKS_DIR)/flat/$(run)/result.txt) | tee $(LAYOUT_CHECKS_DIR)/flat/results.txt
	@! grep -q "FAIL$$" $(LAYOUT_CHECKS_DIR)/flat/results.txt

# each check once on a damaged copy, where it must fail on the figure named: $(call layout_must_fail,LEVEL,EDIT,FIGURE)
layout_must_fail = log=$(LAYOUT_CHECKS_DIR)/fails/$(basename $(notdir $(2))).log; \
  $(if $(filter partition,$(1)),$(LAYOUT_PARTITION_ENV),$(LAYOUT_CLUSTER_ENV)) CHECK_EDIT=$(2) \
  $(call run_layout,scripts/layout/checks.tcl,$$log) || exit 1; \
  grep -qE "^$(1): [0-9]+ of [0-9]+ figures failed" $$log || { echo "the $(1) check did not finish on $(2), see $$log"; exit 1; }; \
  grep -E "^$(1) $(3) .* FAIL" $$log || { echo "the $(1) check passed $(3) on $(2)"; false; }

layout-checks-fails: layout-utilization-fails layout-slvt-fails layout-chains-fails layout-cluster-chains-fails \
  layout-channels-fails layout-outline-fails flat-timing-fails

layout-utilization-fails: $(LAYOUT_CHECKS_DIR)/partition/inputs.stamp | $(LAYOUT_CHECKS_DIR)/fails
	@$(call layout_must_fail,partition,tests/cases/layout/partition_core_cut.tcl,utilization)

layout-chains-fails: $(LAYOUT_CHECKS_DIR)/partition/inputs.stamp | $(LAYOUT_CHECKS_DIR)/fails
	@$(call layout_must_fail,partition,tests/cases/layout/partition_chain_moved.tcl,chain spread)

layout-slvt-fails: $(LAYOUT_CHECKS_DIR)/cluster/inputs.stamp $(LAYOUT_CHECKS_DIR)/partition/checks.log | $(LAYOUT_CHECKS_DIR)/fails
	@$(call layout_must_fail,cluster,tests/cases/layout/cluster_slvt.tcl,slvt share)

layout-cluster-chains-fails: $(LAYOUT_CHECKS_DIR)/cluster/inputs.stamp $(LAYOUT_CHECKS_DIR)/partition/checks.log \
  | $(LAYOUT_CHECKS_DIR)/fails
	@$(call layout_must_fail,cluster,tests/cases/layout/cluster_chain_flop_cut.tcl,chain structure)

layout-channels-fails: $(LAYOUT_CHECKS_DIR)/cluster/inputs.stamp $(LAYOUT_CHECKS_DIR)/partition/checks.log \
  | $(LAYOUT_CHECKS_DIR)/fails
	@$(call layout_must_fail,cluster,tests/cases/layout/cluster_partition_moved.tcl,channel P6-P7)

layout-outline-fails: $(LAYOUT_CHECKS_DIR)/cluster/inputs.stamp $(LAYOUT_CHECKS_DIR)/partition/checks.log \
  | $(LAYOUT_CHECKS_DIR)/fails
	@$(call layout_must_fail,cluster,tests/cases/layout/cluster_outline_wide.tcl,outline ratio)

# flat timing of the functional mode at the slow corner with the core clock tightened, which must fail on setup
flat-timing-fails: $(LAYOUT_CHECKS_DIR)/flat/inputs.stamp | $(LAYOUT_CHECKS_DIR)/fails
	@$(call flat_run,func,SS,$(LAYOUT_CHECKS_DIR)/fails/flat_tight_clock,tests/cases/layout/flat_tight_clock.sdc)
	@grep -E "^flat func SS setup .* FAIL" $(LAYOUT_CHECKS_DIR)/fails/flat_tight_clock/result.txt \
	  || { echo "flat timing passed setup with the core clock at 600 ps"; false; }
