# drop limit at 1.25 times workload power and at 1.25 times shift power, both levels added in each mode
POWER_DIR := $(BUILD)/power_checks
POWER_SCALE := 1.25
IR_LIMIT_PCT := 3.0

# scan shift with random fill, in which half of the chain bits change in each shift cycle
SHIFT_ACTIVITY := 0.5

# typical corner, as the sign-off solves its own drop
POWER_SUPPLY := 0.7
POWER_LIB_FILES := $(call LIB_VT,L,TT) $(call LIB_VT,R,TT)

# routed layouts and the workload activity that each level's sign-off run writes for them
PARTITION_IR_DEF ?= $(PARTITION_DIR)/final.def
PARTITION_ACTIVITY ?= build/signoff/$(PARTITION_RUN)/activity/activity.tcl
CLUSTER_IR_DEF ?= $(CLUSTER_DIR)/final.def
CLUSTER_ACTIVITY ?= build/signoff/$(CLUSTER_RUN)/activity/activity.tcl
CLUSTER_IR_SOURCES ?= $(CLUSTER_DIR)/power_sources.tsv
PARTITION_IR_LEF := $(CLUSTER_VIEWS)/demapper_partition.lef

POWER_ENV = POWER_SHIFT_ACTIVITY=$(SHIFT_ACTIVITY) LIB_FILES="$(POWER_LIB_FILES)"
PARTITION_POWER_ENV = $(POWER_ENV) MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
  POWER_DEF=$(PARTITION_IR_DEF)
CLUSTER_POWER_ENV = $(POWER_ENV) MACRO_LEFS=$(PARTITION_IR_LEF) MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_TT.lib \
  POWER_DEF=$(CLUSTER_IR_DEF)

# power of one level in one mode: $(call level_power,ENV,SDC,MODE,ACTIVITY,DIR)
level_power = $(1) POWER_MODE=$(3) POWER_SDC=$(2) POWER_ACTIVITY=$(4) POWER_TABLE=$(5)/$(3).tsv \
  $(call run_layout,scripts/power/instance_power.tcl,$(5)/$(3).log)

# scaled power tables and summary of one level: $(call power_tables,DIR,FUNC_DIR,SHIFT_DIR,OPTIONS)
power_tables = python3 scripts/power/power_table.py --func $(2)/func.tsv,$(2)/func.log \
  --shift $(3)/shift.tsv,$(3)/shift.log --scale $(POWER_SCALE) $(4) \
  --func-out $(1)/func_scaled.tsv --shift-out $(1)/shift_scaled.tsv --summary $(1)/summary.json

# static drop of one layout: $(call solve_drop,DEF,MACRO_LEFS,POWER_TABLE,SOURCES,EDIT,DIR)
solve_drop = DROP_DEF=$(1) MACRO_LEFS="$(2)" DROP_POWER=$(3) DROP_SOURCES=$(4) DROP_EDIT=$(5) DROP_DIR=$(6) \
  SUPPLY_VOLTS=$(POWER_SUPPLY) $(call run_layout,scripts/power/drop.tcl,$(6).log)

# drop of one layout at the scaled power of one mode: $(call solve_mode,MODE,DEF,MACRO_LEFS,TABLE_DIR,SOURCES,EDIT,DIR)
solve_mode = $(call solve_drop,$(2),$(3),$(4)/$(1)_scaled.tsv,$(5),$(6),$(7)/drop_$(1))
solve_modes = { $(call solve_mode,func,$(1),$(2),$(3),$(4),$(5),$(6)); } && \
  { $(call solve_mode,shift,$(1),$(2),$(3),$(4),$(5),$(6)); }

# worst drop of each rail of one level in both modes, written to SHIFT_DIR/drop.json:
# $(call level_drop,NAME,SUMMARY,FUNC_DIR,SHIFT_DIR)
level_drop = python3 scripts/power/drop_check.py level --name $(1) --summary $(2) --solution func=$(3)/drop_func \
  --solution shift=$(4)/drop_shift --supply $(POWER_SUPPLY) --out $(4)/drop.json

# both levels added: $(call total_drop,PARTITION_RESULT,CLUSTER_RESULT)
total_drop = python3 scripts/power/drop_check.py total --limit $(IR_LIMIT_PCT) --block $(1) --top $(2)

.PHONY: ir-125 ir-125-partition ir-125-cluster ir-125-fails

PROJECT_CHECKS += ir-125 ir-125-fails

ir-125 ir-125-partition ir-125-cluster ir-125-fails $(POWER_DIR)/%: override THREADS = 2

# the sign-off empties its folder on every run, so each level keeps a copy of its activity
$(POWER_DIR)/%/activity.tcl: FORCE
	@mkdir -p $(@D)
	@source=$(if $(filter partition,$*),$(PARTITION_ACTIVITY),$(CLUSTER_ACTIVITY)); \
	if test -f $$source; then cmp -s $$source $@ || cp $$source $@; \
	elif test -f $@; then echo "$$source is gone, and the copy from an earlier sign-off run stands"; \
	else echo "$$source is missing: the $* needs a sign-off run with its power check"; false; fi

# power of the partition in both modes
$(POWER_DIR)/partition/inputs.stamp: $(POWER_DIR)/partition/activity.tcl FORCE
	@test -f $(PARTITION_IR_DEF) || { echo "$(PARTITION_IR_DEF) is missing, the partition must be routed first"; false; }
	@flow/common/stamp.sh $@ $(PARTITION_IR_DEF) $< scripts/power/instance_power.tcl scripts/power/power_table.py \
	  constraints/$(PARTITION)/func.sdc constraints/$(PARTITION)/shift.sdc constraints/$(PARTITION)/partition.sdc \
	  signoff/$(PARTITION).limits.toml -- '$(PARTITION_POWER_ENV) $(POWER_SCALE)'

$(POWER_DIR)/partition/summary.json: $(POWER_DIR)/partition/inputs.stamp
	@echo "power of $(PARTITION) on $(PARTITION_IR_DEF)"
	@$(call level_power,$(PARTITION_POWER_ENV),constraints/$(PARTITION)/func.sdc,func,$(@D)/activity.tcl,$(@D))
	@$(call level_power,$(PARTITION_POWER_ENV),constraints/$(PARTITION)/shift.sdc,shift,,$(@D))
	@grep -h -E "^(parasitics|activity|clocks):" $(@D)/func.log $(@D)/shift.log
	@$(call power_tables,$(@D),$(@D),$(@D),--estimates signoff/$(PARTITION).limits.toml --layout $(PARTITION_IR_DEF))

# power of the top in both modes, each partition drawing the partition's own power in the same mode
$(POWER_DIR)/cluster/inputs.stamp: $(POWER_DIR)/cluster/activity.tcl $(POWER_DIR)/partition/summary.json FORCE
	@test -f $(CLUSTER_IR_DEF) || { echo "$(CLUSTER_IR_DEF) is missing, the top must be routed first"; false; }
	@flow/common/stamp.sh $@ $(CLUSTER_IR_DEF) $(filter-out FORCE,$^) $(PARTITION_IR_LEF) $(CLUSTER_VIEWS)/demapper_partition_TT.lib \
	  scripts/power/instance_power.tcl scripts/power/power_table.py constraints/$(CLUSTER)/func.sdc \
	  constraints/$(CLUSTER)/shift.sdc constraints/$(CLUSTER)/cluster.sdc -- '$(CLUSTER_POWER_ENV) $(POWER_SCALE)'

$(POWER_DIR)/cluster/summary.json: $(POWER_DIR)/cluster/inputs.stamp
	@echo "power of $(CLUSTER) on $(CLUSTER_IR_DEF)"
	@$(call level_power,$(CLUSTER_POWER_ENV),constraints/$(CLUSTER)/func.sdc,func,$(@D)/activity.tcl,$(@D))
	@$(call level_power,$(CLUSTER_POWER_ENV),constraints/$(CLUSTER)/shift.sdc,shift,,$(@D))
	@grep -h -E "^(parasitics|activity|clocks):" $(@D)/func.log $(@D)/shift.log
	@$(call power_tables,$(@D),$(@D),$(@D),--block $(PARTITION)=$(POWER_DIR)/partition/summary.json \
	  --layout $(CLUSTER_IR_DEF))

# drop of each level in each mode, the partition fed over its M6 pins and the top at the bump feed points
$(POWER_DIR)/partition/drop.json: $(POWER_DIR)/partition/summary.json scripts/power/drop.tcl scripts/power/drop_check.py
	@$(call solve_modes,$(PARTITION_IR_DEF),$(MACRO_LEFS),$(<D),,,$(<D))
	@grep -H -E "^(power|feed):" $(<D)/drop_func.log $(<D)/drop_shift.log
	@$(call level_drop,partition,$<,$(<D),$(<D))

$(POWER_DIR)/cluster/drop.json: $(POWER_DIR)/cluster/summary.json scripts/power/drop.tcl scripts/power/drop_check.py
	@test -f $(CLUSTER_IR_SOURCES) || { echo "$(CLUSTER_IR_SOURCES) is missing, the top's floorplan writes it"; false; }
	@$(call solve_modes,$(CLUSTER_IR_DEF),$(PARTITION_IR_LEF),$(<D),$(CLUSTER_IR_SOURCES),,$(<D))
	@grep -H -E "^(power|feed):" $(<D)/drop_func.log $(<D)/drop_shift.log
	@$(call level_drop,cluster,$<,$(<D),$(<D))

ir-125-partition: $(POWER_DIR)/partition/drop.json
ir-125-cluster: $(POWER_DIR)/cluster/drop.json

ir-125: $(POWER_DIR)/partition/drop.json $(POWER_DIR)/cluster/drop.json
	@$(call total_drop,$(POWER_DIR)/partition/drop.json,$(POWER_DIR)/cluster/drop.json)

# the check on damaged inputs, each of which it must fail: a partition fed on the southern tenth of its straps, a
# top without the three bump columns nearest the middle of the stripe, scan shift at the functional clock period,
# and the top's power with the partition's activity
BAD_DIR := $(POWER_DIR)/bad
CLUSTER_FUNC_SDC := constraints/$(CLUSTER)/func.sdc
SOUTH_FEEDS := tests/cases/power/partition_south_feeds.tcl
CENTER_BUMPS := tests/cases/power/cluster_center_bumps.tcl
FAST_DIR := $(BAD_DIR)/fast_shift
FAST_PERIOD = $(shell sed -n 's/^set clk_period //p' constraints/$(PARTITION)/func.sdc)

# scan shift at the functional period: the mode's own constraints with both clocks at the period of clk in func
$(FAST_DIR)/%.sdc: constraints/%/shift.sdc constraints/$(PARTITION)/func.sdc
	@mkdir -p $(@D)
	@sed -E 's/^set (clk|ring)_period .*/set \1_period $(FAST_PERIOD)/' $< > $@
	@test "$$(grep -c -E '^set (clk|ring)_period $(FAST_PERIOD)$$' $@)" = 2 || \
	  { echo "$< sets no clk_period and ring_period to change"; rm -f $@; false; }

ir-125-fails: $(POWER_DIR)/partition/drop.json $(POWER_DIR)/cluster/drop.json $(FAST_DIR)/$(PARTITION).sdc \
  $(FAST_DIR)/$(CLUSTER).sdc
	@mkdir -p $(BAD_DIR)/partition $(BAD_DIR)/cluster $(FAST_DIR)/partition $(FAST_DIR)/cluster

	@$(call solve_modes,$(PARTITION_IR_DEF),$(MACRO_LEFS),$(POWER_DIR)/partition,,$(SOUTH_FEEDS),$(BAD_DIR)/partition)
	@$(call level_drop,partition,$(POWER_DIR)/partition/summary.json,$(BAD_DIR)/partition,$(BAD_DIR)/partition) > /dev/null
	@if $(call total_drop,$(BAD_DIR)/partition/drop.json,$(POWER_DIR)/cluster/drop.json) > $(BAD_DIR)/partition.txt; \
	then echo "the drop check passed a partition fed on the southern tenth of its straps"; false; \
	else grep -E "^FAIL (func|shift) (VDD|VSS)" $(BAD_DIR)/partition.txt; fi

	@$(call solve_modes,$(CLUSTER_IR_DEF),$(PARTITION_IR_LEF),$(POWER_DIR)/cluster,$(CLUSTER_IR_SOURCES),$(CENTER_BUMPS),$(BAD_DIR)/cluster)
	@$(call level_drop,cluster,$(POWER_DIR)/cluster/summary.json,$(BAD_DIR)/cluster,$(BAD_DIR)/cluster) > /dev/null
	@if $(call total_drop,$(POWER_DIR)/partition/drop.json,$(BAD_DIR)/cluster/drop.json) > $(BAD_DIR)/cluster.txt; \
	then echo "the drop check passed a top without its three middle bump columns"; false; \
	else grep -E "^FAIL (func|shift) (VDD|VSS)" $(BAD_DIR)/cluster.txt; fi

# the workload's figures stand as they are, so that the shift figures alone must fail the check
	@$(call level_power,$(PARTITION_POWER_ENV),$(FAST_DIR)/$(PARTITION).sdc,shift,,$(FAST_DIR)/partition)
	@$(call power_tables,$(FAST_DIR)/partition,$(POWER_DIR)/partition,$(FAST_DIR)/partition,\
	  --estimates signoff/$(PARTITION).limits.toml --layout $(PARTITION_IR_DEF)) > /dev/null
	@$(call solve_mode,shift,$(PARTITION_IR_DEF),$(MACRO_LEFS),$(FAST_DIR)/partition,,,$(FAST_DIR)/partition)
	@$(call level_drop,partition,$(FAST_DIR)/partition/summary.json,$(POWER_DIR)/partition,$(FAST_DIR)/partition) > /dev/null
	@$(call level_power,$(CLUSTER_POWER_ENV),$(FAST_DIR)/$(CLUSTER).sdc,shift,,$(FAST_DIR)/cluster)
	@$(call power_tables,$(FAST_DIR)/cluster,$(POWER_DIR)/cluster,$(FAST_DIR)/cluster,\
	  --block $(PARTITION)=$(FAST_DIR)/partition/summary.json --layout $(CLUSTER_IR_DEF)) > /dev/null
	@$(call solve_mode,shift,$(CLUSTER_IR_DEF),$(PARTITION_IR_LEF),$(FAST_DIR)/cluster,$(CLUSTER_IR_SOURCES),,$(FAST_DIR)/cluster)
	@$(call level_drop,cluster,$(FAST_DIR)/cluster/summary.json,$(POWER_DIR)/cluster,$(FAST_DIR)/cluster) > /dev/null
	@if $(call total_drop,$(FAST_DIR)/partition/drop.json,$(FAST_DIR)/cluster/drop.json) > $(FAST_DIR).txt; then \
	  echo "the drop check passed scan shift at the functional clock period"; false; \
	elif grep -q -E "^FAIL (func|estimate)" $(FAST_DIR).txt; then \
	  echo "the drop check failed scan shift at the functional clock period on more than its shift figures"; \
	  cat $(FAST_DIR).txt; false; \
	else grep -E "activity: scan shift|^FAIL shift (VDD|VSS)" $(FAST_DIR).txt; fi

	@if $(call level_power,$(CLUSTER_POWER_ENV),$(CLUSTER_FUNC_SDC),func,$(POWER_DIR)/partition/activity.tcl,$(BAD_DIR)) \
	  > /dev/null; then \
	  echo "the top's power took the partition's workload activity"; false; \
	else grep -h -o "the workload activity covers only.*" $(BAD_DIR)/func.log | head -n 1; fi
