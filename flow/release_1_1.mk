# release 1.1: the partition's derivative with recovered area, with its own design descriptions, outline, build
# folders and sign-off settings, and the same locked limits under sign-off names of its own
BUILD := build/release_$(subst .,_,$(RELEASE))
RELEASE_SUFFIX := -$(RELEASE)

PARTITION_JSON := designs/demapper_partition_1_1.json
CLUSTER_JSON := designs/demapper_cluster_1_1.json
PARTITION_REGISTER_NAMES := flow/release_1_1/register_names.txt
PARTITION_APART_ARRAYS := u_detector.u_whitener.product u_detector.u_search.u_z_2_imag.stored \
  'u_detector.u_search.gen_target[*].u_target.value' u_detector.u_search.u_shared.cost u_detector.u_search.u_shared.error \
  u_detector.u_search.u_root.error u_detector.u_search.u_diagonal_3_late.stored \
  'u_detector.u_search.gen_layer[*].gen_inner.u_layer.level_product' 'u_detector.u_search.gen_layer[*].gen_inner.u_layer.error' \
  u_detector.u_search.gen_layer[7].gen_last.u_layer.level_product u_detector.u_search.gen_layer[7].gen_last.u_layer.error

# core outline in sites and rows, derived in the specification, section Area recovery (release 1.1)
PARTITION_CORE_SITES := 2725
PARTITION_CORE_ROWS := 740

# sign-off settings of the derivative
CLUSTER_POWER_SOURCES := signoff/demapper_cluster_1_1.toml
PARTITION_SIGNOFF_VARS = -D release=$(RELEASE_SUFFIX) -D design=$(PARTITION_JSON) \
  -D release_settings=signoff/demapper_partition_1_1.toml -D partition=$(BUILD)/demapper_partition
CLUSTER_SIGNOFF_VARS = -D release=$(RELEASE_SUFFIX) -D design=$(CLUSTER_JSON) -D release_settings=$(CLUSTER_POWER_SOURCES) \
  -D partition_report=build/signoff/demapper_partition$(RELEASE_SUFFIX)/report.json

# the ECO stage fails where its report leaves a scene or unit untimed
ECO_SCENES := $(foreach mode,func shift capture bist tap,$(mode)_slow $(mode)_fast)
eco_check = @python3 flow/release_1_1/eco_scenes.py $(1)/eco.log "$(ECO_SCENES)"

PROJECT_CHECKS += eco-report-fails
.PHONY: eco-report-fails

# the check on a copy of the partition's report with one scene's setup untimed, which must fail
eco-report-fails:
	@mkdir -p $(BUILD)/eco_report_fails
	@sed -E '0,/^eco: before func_fast +setup +[-0-9.]+/s//eco: before func_fast     setup       none/' \
	  $(BUILD)/demapper_partition/eco.log > $(BUILD)/eco_report_fails/eco.log
	@if python3 flow/release_1_1/eco_scenes.py $(BUILD)/eco_report_fails/eco.log "$(ECO_SCENES)" \
	  > $(BUILD)/eco_report_fails/check.log; then echo "the ECO report check passed an untimed scene"; false; \
	else grep -E "^FAIL eco report untimed: eco: before func_fast" $(BUILD)/eco_report_fails/check.log; fi

# the drop estimate of the top's grid on the derivative's partition outline, at 1.25 times the estimated
# workload power of each level (specification, section Area recovery (release 1.1))
CLUSTER_DROP_ESTIMATE := flow/release_1_1/drop_estimate.tcl
export ESTIMATE_PARTITION_WIDTH := 149.31
export ESTIMATE_PARTITION_HEIGHT := 201.96
export ESTIMATE_PARTITION_POWER := 105.6
export ESTIMATE_TOP_POWER := 11.9

# the top's floorplan step with the bump grid aligned to the derivative's outline
CLUSTER_INIT := flow/release_1_1/cluster_init.tcl
CLUSTER_FLOORPLAN_SETTINGS := flow/release_1_1/cluster_pdn.tcl

# the hand-off set also gives the pin positions and bump sites of the new outline, each in a table of its own
CLUSTER_MANIFEST_SCRIPT := flow/release_1_1/manifest.py
handoff_extra = @python3 flow/release_1_1/pin_bump_tables.py $(1)/demapper_cluster.lef $(CLUSTER_POWER_SOURCES) $(1)

# unit benches of the units that the derivative changes
-include flow/release_1_1/unit_benches.mk

# the damaged partition netlist of the scan check: in the derivative's placement-ordered chains, chain 5 changes clock
# tree where release 1.0's chain 6 did, so the ring_clk to clk lockup latch that the damage takes out is chain 5's
scan-shift-partition-fails: override SIM_ON = a copy of $(SIM_PARTITION_NETLIST) without the ring_clk to clk lockup latch of chain 5
scan-shift-partition-fails: override SIM_EXPECTED_FAILURE = ^chain 5:
scan-shift-partition-fails: override damage = @mkdir -p $(SIM_DIR)/$@ && python3 $(SIM_CASES)/damage.py \
  $(subst scan_lockup_6_1,scan_lockup_5_1,$(1)) || { echo "FAIL $@: no damaged input"; exit 1; }
