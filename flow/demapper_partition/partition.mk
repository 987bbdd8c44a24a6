PARTITION := demapper_partition
PARTITION_DIR := $(BUILD)/$(PARTITION)
PARTITION_JSON ?= designs/$(PARTITION).json
PARTITION_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PARTITION_JSON))
PARTITION_SDC := constraints/$(PARTITION)/flow.sdc
PARTITION_SDC_FILES := $(sort $(wildcard constraints/$(PARTITION)/*.sdc))
PARTITION_SIGNOFF := signoff/$(PARTITION).toml
PARTITION_RUN := $(PARTITION)$(RELEASE_SUFFIX)

# core outline in sites and rows, derived in the specification, section Floorplan and budgets
PARTITION_CORE_SITES ?= 2900
PARTITION_CORE_ROWS ?= 776

# registers of unpacked arrays take the RTL reader's names, one index over the whole array (sorted_metric[33], not
# sorted_metric[1][16]), so that the rtl check pairs the merge lists of the search by name
PARTITION_FLAT_ARRAYS := 1

# arrays whose rows synthesis would join under those names while the RTL reader keeps them apart; the list keeps
# their element names from a synthesis without flat names
PARTITION_REGISTER_NAMES ?= flow/demapper_partition/register_names.txt
PARTITION_APART_ARRAYS ?= u_covariance.term u_detector.u_whitener.product u_detector.u_search.u_z_2_imag.stored \
  'u_detector.u_search.gen_target[*].u_target.value' u_detector.u_search.u_shared.cost u_detector.u_search.u_root.error

# the first stages of the reset synchronizers stay off the chains
PARTITION_SCAN_EXCLUDED := u_registers.u_*_reset_sync.stage*0*

# four threads for every synthesis and layout run of the partition, whatever the command line says, so that a
# rebuild repeats the signed-off layout exactly
$(PARTITION_DIR)/%: override THREADS = 4

PARTITION_ENV = DESIGN=$(PARTITION) RESULT_DIR=$(PARTITION_DIR) THREADS=$(THREADS) \
  LIB_FILES="$(SLOW_LIB_FILES)" FLOW_SDC=$(PARTITION_SDC) SHIFT_SDC=constraints/$(PARTITION)/shift.sdc \
  SYNTH_NETLIST=$(PARTITION_DIR)/synth/netlist.v \
  SCAN_EXCLUDED="$(PARTITION_SCAN_EXCLUDED)" CORE_SITES=$(PARTITION_CORE_SITES) CORE_ROWS=$(PARTITION_CORE_ROWS)

.PHONY: partition partition-unit-sizes partition-synth partition-floorplan partition-place partition-check partition-check-fails \
  partition-equiv partition-early partition-picture partition-route-picture partition-sources partition-cts partition-route partition-eco \
  partition-gds \
  partition-signoff

partition: partition-gds
partition-synth: $(PARTITION_DIR)/synth/netlist.v
partition-floorplan: $(PARTITION_DIR)/floorplan.odb
partition-place: $(PARTITION_DIR)/place.odb
partition-cts: $(PARTITION_DIR)/cts.odb
partition-route: $(PARTITION_DIR)/route.odb
partition-eco: $(PARTITION_DIR)/final.odb
partition-gds: $(PARTITION_DIR)/final.gds

$(PARTITION_DIR):
	@mkdir -p $@

# synthesis
$(PARTITION_DIR)/synth.stamp: FORCE | $(PARTITION_DIR)
	@flow/common/stamp.sh $@ $(PARTITION_JSON) $(PARTITION_RTL) tools/synth.tcl $(PARTITION_SDC_FILES) flow/common/asap7.mk \
	  $(PARTITION_REGISTER_NAMES) -- '$(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(PARTITION_FLAT_ARRAYS)'

$(PARTITION_DIR)/synth/netlist.v: $(PARTITION_DIR)/synth.stamp
	@echo "synthesis of $(PARTITION)"
	@rm -rf $(PARTITION_DIR)/synth && mkdir -p $(PARTITION_DIR)/synth
	@$(PARTITION_ENV) SYNTH_DIR=$(PARTITION_DIR)/synth RTL_FILES="$(PARTITION_RTL)" SYNTH_SDC=$(PARTITION_SDC) \
	  SYNTH_FLAT_ARRAYS=$(PARTITION_FLAT_ARRAYS) SYNTH_REGISTER_NAMES=$(PARTITION_REGISTER_NAMES) \
	  $(call run_synthesis,$(PARTITION_DIR)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst slack)" $(PARTITION_DIR)/synth/results.txt

# the register list, from a synthesis with element names; rerun when the RTL changes
.PHONY: partition-register-names
partition-register-names: | $(PARTITION_DIR)
	@rm -rf $(PARTITION_DIR)/synth_elements && mkdir -p $(PARTITION_DIR)/synth_elements
	@$(PARTITION_ENV) SYNTH_DIR=$(PARTITION_DIR)/synth_elements RTL_FILES="$(PARTITION_RTL)" SYNTH_SDC=$(PARTITION_SDC) \
	  SYNTH_FLAT_ARRAYS=0 SYNTH_REGISTER_NAMES= $(call run_synthesis,$(PARTITION_DIR)/synth_elements/synth.log)
	@python3 tools/register_names.py $(PARTITION_DIR)/synth_elements/registers.tsv $(PARTITION_REGISTER_NAMES) $(PARTITION_APART_ARRAYS)
	@wc -l < $(PARTITION_REGISTER_NAMES)

# floorplan, grid, pins and scan flip-flops
$(PARTITION_DIR)/floorplan.stamp: $(PARTITION_DIR)/synth.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/common/load.tcl flow/common/checks.tcl flow/common/scan.tcl \
	  flow/demapper_partition/floorplan.tcl flow/demapper_partition/pdn.tcl flow/demapper_partition/pins.tcl \
	  -- '$(PARTITION_SCAN_EXCLUDED) $(PARTITION_CORE_SITES) $(PARTITION_CORE_ROWS)'

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/floorplan.stamp | $(PARTITION_DIR)/synth/netlist.v
	@echo "floorplan of $(PARTITION)"
	@$(PARTITION_ENV) $(call run_layout,flow/demapper_partition/floorplan.tcl,$(PARTITION_DIR)/floorplan.log)
	@grep -E "^scan:" $(PARTITION_DIR)/floorplan.log

# global placement, scan chains, detailed placement
$(PARTITION_DIR)/place.stamp: $(PARTITION_DIR)/floorplan.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/demapper_partition/place.tcl

$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/place.stamp | $(PARTITION_DIR)/floorplan.odb
	@echo "placement of $(PARTITION)"
	@$(PARTITION_ENV) $(call run_layout,flow/demapper_partition/place.tcl,$(PARTITION_DIR)/place.log)
	@grep -E "^(scan:|tns|wns|Design area)" $(PARTITION_DIR)/place.log

# clock tree, setup repair and hold repair at the fast corner
$(PARTITION_DIR)/cts.stamp: $(PARTITION_DIR)/place.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/demapper_partition/cts.tcl -- '$(FAST_LIB_FILES)'

$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/cts.stamp | $(PARTITION_DIR)/place.odb
	@echo "clock tree of $(PARTITION)"
	@$(PARTITION_ENV) FAST_LIB_FILES="$(FAST_LIB_FILES)" $(call run_layout,flow/demapper_partition/cts.tcl,$(PARTITION_DIR)/cts.log)
	@grep -E "^(tns|wns|worst slack|Design area)" $(PARTITION_DIR)/cts.log

# global route, repair, detailed route and fill
$(PARTITION_DIR)/route.stamp: $(PARTITION_DIR)/cts.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/demapper_partition/route.tcl -- '$(FILL_CELLS)'

$(PARTITION_DIR)/route.odb: $(PARTITION_DIR)/route.stamp | $(PARTITION_DIR)/cts.odb
	@echo "routing of $(PARTITION)"
	@$(PARTITION_ENV) FAST_LIB_FILES="$(FAST_LIB_FILES)" $(call run_layout,flow/demapper_partition/route.tcl,$(PARTITION_DIR)/route.log)
	@grep -E "^(tns|wns|worst slack|Design area)" $(PARTITION_DIR)/route.log

# the sign-off modes, each with its constraints
# a check of the stage's report that a release may add, given the level's build folder
eco_check ?=
PARTITION_MODE_SDCS := $(foreach mode,func shift capture bist tap,$(mode) constraints/$(PARTITION)/$(mode).sdc)

# repair of what the sign-off modes still miss on the routed wires, with incremental placement and routing
$(PARTITION_DIR)/eco.stamp: $(PARTITION_DIR)/route.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/common/eco.tcl flow/demapper_partition/eco.tcl -- '$(PARTITION_MODE_SDCS)'

$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/eco.stamp | $(PARTITION_DIR)/route.odb
	@echo "ECO of $(PARTITION)"
	@$(PARTITION_ENV) FAST_LIB_FILES="$(FAST_LIB_FILES)" MODE_SDCS="$(PARTITION_MODE_SDCS)" \
	  $(call run_layout,flow/demapper_partition/eco.tcl,$(PARTITION_DIR)/eco.log)
	@grep -E "^eco:" $(PARTITION_DIR)/eco.log
	$(call eco_check,$(PARTITION_DIR))

# GDS of the final DEF with the kit's cell layouts; the memories have no layout of their own
$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.odb
	@echo "GDS of $(PARTITION)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PARTITION_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(PARTITION_DIR) > $(PARTITION_DIR)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(PARTITION) -rd in_def=$(PARTITION_DIR)/final.def \
	  -rd in_files="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(PARTITION_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(PARTITION_DIR)/gds.log 2>&1 || { tail -n 20 $(PARTITION_DIR)/gds.log; false; }

# the placed design if placement passed on the current inputs, else the step before
PARTITION_PLACED = $(shell test $(PARTITION_DIR)/place.def -nt $(PARTITION_DIR)/place.stamp && echo yes)

# floorplan and scan targets on the placed design, and once on a damaged copy, which must fail
PARTITION_CHECK = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  SCAN_EXCLUDED="$(PARTITION_SCAN_EXCLUDED)" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# a miss that signoff/pending lists with its figure is printed as open and lets the check pass
partition-check: $(PARTITION_DIR)/place.odb
	@CHECK_DEF=$(PARTITION_DIR)/place.def $(PARTITION_CHECK) > $(PARTITION_DIR)/check_floorplan.log 2>&1; \
	  grep -E "^(utilization|chains|PASS|FAIL|Error|[0-9]+ of)" $(PARTITION_DIR)/check_floorplan.log; \
	  python3 scripts/open_items.py $(PARTITION_DIR)/check_floorplan.log --prefix partition

# the damaged run's log goes through the same open-item verdict as partition-check, which must refuse it too
partition-check-fails: $(PARTITION_DIR)/floorplan.odb
	@damaged=$(if $(PARTITION_PLACED),place,floorplan).def; \
	if CHECK_DEF=$(PARTITION_DIR)/$$damaged CHECK_EDIT=tests/cases/floorplan_turned_macro.tcl $(PARTITION_CHECK) \
	  > $(PARTITION_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a turned memory in $$damaged"; false; \
	elif python3 scripts/open_items.py $(PARTITION_DIR)/check_floorplan_bad.log --prefix partition \
	  > $(PARTITION_DIR)/check_floorplan_bad_items.log; then \
	  echo "the open-item verdict passed a turned memory in $$damaged"; false; \
	else grep -E "^FAIL macros" $(PARTITION_DIR)/check_floorplan_bad.log; fi

# the last netlist of the flow against the RTL
partition-equiv: $(PARTITION_DIR)/synth/netlist.v
	@netlist=$(if $(PARTITION_PLACED),$(PARTITION_DIR)/place.v,$(PARTITION_DIR)/synth/netlist.v); \
	echo "equivalence of $$netlist with the RTL"; \
	DESIGN=$(PARTITION) RTL_FILES="$(PARTITION_RTL)" NETLIST=$$netlist HINTS=$(PARTITION_DIR)/synth/hints \
	  WORK=$(PARTITION_DIR)/equiv LIB_FILES="$(SLOW_LIB_FILES)" CLOCKS="clk ring_clk" SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out \
	  SYNTH_FLAT_ARRAYS=$(PARTITION_FLAT_ARRAYS) \
	  $(call run_equivalence,$(PARTITION_DIR)/equiv.log)

# every check of the sign-off command on the routed partition
partition-signoff: $(PARTITION_DIR)/final.gds
	signoff run -j $(THREADS) $(PARTITION_SIGNOFF) $(PARTITION_SIGNOFF_VARS) $(SIGNOFF_ARGS)

# sources, lock and bench
partition-sources:
	signoff run -j $(THREADS) $(PARTITION_SIGNOFF) $(PARTITION_SIGNOFF_VARS) --only lock,design,bench

# constraints and taps before routing, on the placed design, else on the synthesized netlist
partition-early: $(PARTITION_DIR)/synth/netlist.v
	signoff run -j $(THREADS) $(PARTITION_SIGNOFF) $(PARTITION_SIGNOFF_VARS) --early $(if $(PARTITION_PLACED),$(PARTITION_DIR)/place.def,$(PARTITION_DIR)/synth/netlist.v)

partition-picture: $(PARTITION_DIR)/place.odb
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PICTURE_DEF=$(PARTITION_DIR)/place.def \
	  PICTURE=$(PARTITION_DIR)/place.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/common/picture.tcl \
	  > $(PARTITION_DIR)/picture.log 2>&1

partition-route-picture: $(PARTITION_DIR)/final.gds
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PICTURE_DEF=$(PARTITION_DIR)/final.def \
	  PICTURE=$(PARTITION_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/common/picture.tcl \
	  > $(PARTITION_DIR)/route_picture.log 2>&1

# cells, registers and area of each unit, from a synthesis that keeps every module apart, for the run records
partition-unit-sizes: | $(PARTITION_DIR)
	@rm -rf $(PARTITION_DIR)/units && mkdir -p $(PARTITION_DIR)/units
	@$(PARTITION_ENV) SYNTH_DIR=$(PARTITION_DIR)/units RTL_FILES="$(PARTITION_RTL)" SYNTH_SDC=$(PARTITION_SDC) \
	  $(call run_unit_sizes,$(PARTITION_DIR)/units/synth.log)
	@python3 scripts/area/unit_table.py $(PARTITION_DIR)/units/cells_by_module.txt \
	  $(if $(UNIT_SIZES_BEFORE),--before $(UNIT_SIZES_BEFORE)) > $(PARTITION_DIR)/units/units.rst
	@cat $(PARTITION_DIR)/units/units.rst
