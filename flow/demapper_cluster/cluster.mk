CLUSTER := demapper_cluster
CLUSTER_DIR := $(BUILD)/$(CLUSTER)

# the top's last database, which the ECO stage writes with final.def, final.v and final.spef
CLUSTER_FINAL_DB := $(CLUSTER_DIR)/final.odb

CLUSTER_JSON ?= design.json
CLUSTER_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_JSON))
CLUSTER_SDC := constraints/$(CLUSTER)/flow.sdc
CLUSTER_SDC_FILES := $(sort $(wildcard constraints/$(CLUSTER)/*.sdc))
CLUSTER_SIGNOFF := signoff/$(CLUSTER).toml
CLUSTER_POWER_SOURCES ?= signoff/$(CLUSTER)_1_0.toml
CLUSTER_RUN := $(CLUSTER)$(RELEASE_SUFFIX)
CLUSTER_DROP_ESTIMATE ?= flow/demapper_cluster/drop_estimate.tcl
# the floorplan step's script, and the files of a release's own floorplan settings
CLUSTER_INIT ?= flow/demapper_cluster/init.tcl
CLUSTER_FLOORPLAN_SETTINGS ?=
# files that a release adds to the hand-off set, given its folder
handoff_extra ?=
CLUSTER_VIEWS := $(CLUSTER_DIR)/views
TYPICAL_LIB_FILES := $(call LIB_VT,L,TT) $(call LIB_VT,R,TT)

# the routed partition database that the top's views of it come from, and its GDS
PARTITION_VIEW_DB ?= $(PARTITION_DIR)/final.odb
PARTITION_GDS ?= $(PARTITION_DIR)/final.gds
PARTITION_CHAINS ?= $(PARTITION_DIR)/scan_chains.tsv

# the sign-off modes, each with its constraints
CLUSTER_MODES := func shift capture bist tap
CLUSTER_MODE_SDCS := $(foreach mode,$(CLUSTER_MODES),$(mode) constraints/$(CLUSTER)/$(mode).sdc)
CLUSTER_HANDOFF := $(CLUSTER_DIR)/handoff
CLUSTER_HANDOFF_LOGS := $(CLUSTER_DIR)/handoff_logs

# timing views of the top: one for each mode and corner is written, and bist and tap, whose views equal func's at
# every corner, are handed off with func's
CLUSTER_CORNERS := SS TT FF
CLUSTER_VIEW_SHARES := bist=func tap=func
CLUSTER_VIEW_MODES := $(filter-out $(foreach share,$(CLUSTER_VIEW_SHARES),$(firstword $(subst =, ,$(share)))),$(CLUSTER_MODES))
CLUSTER_TIMING_VIEWS := $(CLUSTER_DIR)/timing_views
CLUSTER_VIEW_JOBS ?= 3
shared_view_mode = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(CLUSTER_VIEW_SHARES))),$(1))
corner_lib_files = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(if $(filter TT,$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))

# four threads for every tool run of the top, whatever the command line says, and one for each session of the
# hand-off
$(CLUSTER_DIR)/% cluster-drop-estimate cluster-clock-slew cluster-clock-slew-fails cluster-signoff cluster-early \
  cluster-early-synthesis: override THREADS = 4
cluster-handoff: override THREADS = 1

# the mutation check in cluster-sources sets the time of continuous integration, and the other lanes end within its
# first half, so it takes ten cores
cluster-sources: override THREADS = 10

CLUSTER_ENV = DESIGN=$(CLUSTER) RESULT_DIR=$(CLUSTER_DIR) THREADS=$(THREADS) LIB_FILES="$(SLOW_LIB_FILES)" \
  MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_SS.lib \
  FAST_LIB_FILES="$(FAST_LIB_FILES)" PARTITION_FAST_LIB=$(CLUSTER_VIEWS)/demapper_partition_FF.lib \
  FLOW_SDC=$(CLUSTER_SDC) SHIFT_SDC=constraints/$(CLUSTER)/shift.sdc SYNTH_NETLIST=$(CLUSTER_DIR)/synth/netlist.v

.PHONY: cluster-sources cluster-early-synthesis cluster cluster-synth cluster-views cluster-floorplan cluster-place cluster-drop-estimate cluster-early \
  cluster-picture cluster-route-picture cluster-grid-picture cluster-power-sources cluster-cts cluster-grt cluster-route cluster-eco cluster-gds \
  cluster-clock-slew cluster-clock-slew-fails cluster-signoff cluster-handoff cluster-timing-views

PROJECT_CHECKS += cluster-clock-slew cluster-clock-slew-fails

cluster: cluster-gds
cluster-synth: $(CLUSTER_DIR)/synth/netlist.v
cluster-views: $(CLUSTER_VIEWS)/views.stamp
cluster-floorplan: $(CLUSTER_DIR)/floorplan.odb
cluster-place: $(CLUSTER_DIR)/place.odb
cluster-cts: $(CLUSTER_DIR)/cts.odb
cluster-grt: $(CLUSTER_DIR)/grt.odb
cluster-route: $(CLUSTER_DIR)/route.odb
cluster-eco: $(CLUSTER_FINAL_DB)
cluster-gds: $(CLUSTER_DIR)/final.gds

$(CLUSTER_DIR) $(CLUSTER_VIEWS):
	@mkdir -p $@

# synthesis, with the partitions as black boxes
$(CLUSTER_DIR)/synth.stamp: FORCE | $(CLUSTER_DIR)
	@flow/common/stamp.sh $@ $(CLUSTER_JSON) $(CLUSTER_RTL) tools/synth.tcl $(CLUSTER_SDC_FILES) flow/common/asap7.mk \
	  -- $(SLOW_LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL)

$(CLUSTER_DIR)/synth/netlist.v: $(CLUSTER_DIR)/synth.stamp
	@echo "synthesis of $(CLUSTER)"
	@rm -rf $(CLUSTER_DIR)/synth && mkdir -p $(CLUSTER_DIR)/synth
	@$(CLUSTER_ENV) SYNTH_DIR=$(CLUSTER_DIR)/synth RTL_FILES="$(CLUSTER_RTL)" SYNTH_SDC=$(CLUSTER_SDC) \
	  BLACKBOXES=demapper_partition MACRO_LEFS= MACRO_LIB_FILES= \
	  $(call run_synthesis,$(CLUSTER_DIR)/synth/synth.log)
	@grep -E "^(cells|registers|area|worst slack)" $(CLUSTER_DIR)/synth/results.txt

# the views follow the content of the routed partition, whose own steps are left to the partition's flow
$(CLUSTER_VIEWS)/source.stamp: FORCE | $(CLUSTER_VIEWS)
	@test -f $(PARTITION_VIEW_DB) || { echo "$(PARTITION_VIEW_DB) is missing, the partition must be routed first"; false; }
	@flow/common/stamp.sh $@ $(PARTITION_VIEW_DB) $(PARTITION_SDC_FILES) flow/demapper_cluster/views.tcl \
	  -- '$(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES)'

# LEF and Liberty of the partition, one corner a session, so that no view takes another corner's delays
$(CLUSTER_VIEWS)/views.stamp: $(CLUSTER_VIEWS)/source.stamp
	@echo "views of $(PARTITION) from $(PARTITION_VIEW_DB)"
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SLOW_LIB_FILES)";; TT) libs="$(TYPICAL_LIB_FILES)";; FF) libs="$(FAST_LIB_FILES)";; esac; \
	  PARTITION_DB=$(PARTITION_VIEW_DB) PARTITION_SDC=$(PARTITION_SDC) VIEW_DIR=$(CLUSTER_VIEWS) VIEW_CORNER=$$corner \
	    LIB_FILES="$$libs" $(call run_layout,flow/demapper_cluster/views.tcl,$(CLUSTER_VIEWS)/views_$$corner.log) || exit 1; \
	done
	@touch $@

# floorplan, grid, pins and scan flip-flops
$(CLUSTER_DIR)/floorplan.stamp: $(CLUSTER_DIR)/synth.stamp $(CLUSTER_VIEWS)/source.stamp FORCE
	@flow/common/stamp.sh $@ $< $(CLUSTER_VIEWS)/source.stamp flow/common/load.tcl flow/common/checks.tcl flow/common/scan.tcl \
	  $(CLUSTER_INIT) flow/demapper_cluster/floorplan.tcl flow/demapper_cluster/pdn.tcl \
	  flow/demapper_cluster/pins.tcl $(CLUSTER_FLOORPLAN_SETTINGS)

$(CLUSTER_DIR)/floorplan.odb: $(CLUSTER_DIR)/floorplan.stamp $(CLUSTER_VIEWS)/views.stamp | $(CLUSTER_DIR)/synth/netlist.v
	@echo "floorplan of $(CLUSTER)"
	@$(CLUSTER_ENV) $(call run_layout,$(CLUSTER_INIT),$(CLUSTER_DIR)/floorplan.log)
	@grep -E "^scan:" $(CLUSTER_DIR)/floorplan.log

# global placement, the top's share of the scan chains, detailed placement
$(CLUSTER_DIR)/place.stamp: $(CLUSTER_DIR)/floorplan.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/demapper_cluster/place.tcl

$(CLUSTER_DIR)/place.odb: $(CLUSTER_DIR)/place.stamp | $(CLUSTER_DIR)/floorplan.odb
	@echo "placement of $(CLUSTER)"
	@$(CLUSTER_ENV) $(call run_layout,flow/demapper_cluster/place.tcl,$(CLUSTER_DIR)/place.log)
	@grep -E "^(scan:|tns|wns|Design area)" $(CLUSTER_DIR)/place.log

# clock trees, setup repair and hold repair at both corners
$(CLUSTER_DIR)/cts.stamp: $(CLUSTER_DIR)/place.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/demapper_cluster/cts.tcl flow/demapper_cluster/scenes.tcl \
	  flow/demapper_cluster/clock_report.tcl -- '$(FAST_LIB_FILES)'

$(CLUSTER_DIR)/cts.odb: $(CLUSTER_DIR)/cts.stamp | $(CLUSTER_DIR)/place.odb
	@echo "clock tree of $(CLUSTER)"
	@$(CLUSTER_ENV) $(call run_layout,flow/demapper_cluster/cts.tcl,$(CLUSTER_DIR)/cts.log)
	@grep -E "^(latency:|tns|wns|worst slack|Design area)" $(CLUSTER_DIR)/cts.log

# global route and repair on its wires
$(CLUSTER_DIR)/grt.stamp: $(CLUSTER_DIR)/cts.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/demapper_cluster/grt.tcl

$(CLUSTER_DIR)/grt.odb: $(CLUSTER_DIR)/grt.stamp | $(CLUSTER_DIR)/cts.odb
	@echo "global route of $(CLUSTER)"
	@$(CLUSTER_ENV) $(call run_layout,flow/demapper_cluster/grt.tcl,$(CLUSTER_DIR)/grt.log)
	@grep -E "^(tns|wns|worst slack|Design area)" $(CLUSTER_DIR)/grt.log

# fill and detailed route
$(CLUSTER_DIR)/route.stamp: $(CLUSTER_DIR)/grt.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/demapper_cluster/route.tcl -- '$(FILL_CELLS)'

$(CLUSTER_DIR)/route.odb: $(CLUSTER_DIR)/route.stamp | $(CLUSTER_DIR)/grt.odb
	@echo "routing of $(CLUSTER)"
	@$(CLUSTER_ENV) $(call run_layout,flow/demapper_cluster/route.tcl,$(CLUSTER_DIR)/route.log)
	@grep -E "^(tns|wns|worst slack|Design area)" $(CLUSTER_DIR)/route.log

# repair of what the sign-off modes still miss on the routed wires, with incremental placement and routing
$(CLUSTER_DIR)/eco.stamp: $(CLUSTER_DIR)/route.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/common/eco.tcl flow/demapper_cluster/eco.tcl -- '$(CLUSTER_MODE_SDCS)'

$(CLUSTER_FINAL_DB): $(CLUSTER_DIR)/eco.stamp | $(CLUSTER_DIR)/route.odb
	@echo "ECO of $(CLUSTER)"
	@$(CLUSTER_ENV) MODE_SDCS="$(CLUSTER_MODE_SDCS)" $(call run_layout,flow/demapper_cluster/eco.tcl,$(CLUSTER_DIR)/eco.log)
	@grep -E "^eco:" $(CLUSTER_DIR)/eco.log
	$(call eco_check,$(CLUSTER_DIR))

# the partition's GDS by content, since the top reads it as it stands and never rebuilds the partition
$(CLUSTER_DIR)/partition_gds.stamp: FORCE | $(CLUSTER_DIR)
	@test -f $(PARTITION_GDS) || { echo "$(PARTITION_GDS) is missing, the partition must be streamed first"; false; }
	@flow/common/stamp.sh $@ $(PARTITION_GDS)

# GDS of the final DEF with the kit's cell layouts and the partition's GDS
$(CLUSTER_DIR)/final.gds: $(CLUSTER_FINAL_DB) $(CLUSTER_DIR)/partition_gds.stamp flow/demapper_cluster/merge_gds.py
	@echo "GDS of $(CLUSTER)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(CLUSTER_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_VIEWS)/demapper_partition.lef \
	  --reference-dir $(CLUSTER_DIR) > $(CLUSTER_DIR)/gds.log 2>&1
	@klayout -zz -rd design=$(CLUSTER) -rd def_file=$(CLUSTER_DIR)/final.def -rd tech=$(CLUSTER_DIR)/klayout.lyt \
	  -rd cells="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd blocks=$(PARTITION_GDS) \
	  -rd empty='fake.*' -rd out=$@ -r flow/demapper_cluster/merge_gds.py >> $(CLUSTER_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(CLUSTER_DIR)/gds.log; false; }
	@tail -n 1 $(CLUSTER_DIR)/gds.log

# slew at every pin of the clock trees, against the limit that the constraints set, at each corner and mode
$(CLUSTER_DIR)/clock_slew.txt: $(CLUSTER_FINAL_DB) flow/demapper_cluster/clock_slew.tcl $(CLUSTER_SDC_FILES)
	@echo "clock slew of $(CLUSTER)"
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SLOW_LIB_FILES)";; TT) libs="$(TYPICAL_LIB_FILES)";; FF) libs="$(FAST_LIB_FILES)";; esac; \
	  RESULT_DIR=$(CLUSTER_DIR) CHECK_DIR=$(CLUSTER_DIR) CHECK_CORNER=$$corner LIB_FILES="$$libs" MODE_SDCS="$(CLUSTER_MODE_SDCS)" \
	    MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_$$corner.lib \
	    $(call run_layout,flow/demapper_cluster/clock_slew.tcl,$(CLUSTER_DIR)/clock_slew_$$corner.log) || exit 1; \
	done
	@cat $(foreach corner,SS TT FF,$(CLUSTER_DIR)/clock_slew_$(corner).log) | grep "^clock slew:" | tee $@

cluster-clock-slew: $(CLUSTER_DIR)/clock_slew.txt

# the same check at the slow corner on a copy whose core clock leaves are the weakest buffer, which must fail on slew
CLUSTER_SLEW_FAILS := $(CLUSTER_DIR)/clock_slew_fails
cluster-clock-slew-fails: $(CLUSTER_FINAL_DB)
	@rm -rf $(CLUSTER_SLEW_FAILS) && mkdir -p $(CLUSTER_SLEW_FAILS)
	@if RESULT_DIR=$(CLUSTER_DIR) CHECK_DIR=$(CLUSTER_SLEW_FAILS) CHECK_CORNER=SS LIB_FILES="$(SLOW_LIB_FILES)" \
	  MODE_SDCS="$(CLUSTER_MODE_SDCS)" CHECK_EDIT=flow/demapper_cluster/weak_clock_leaves.tcl \
	  MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_SS.lib \
	  $(call run_layout,flow/demapper_cluster/clock_slew.tcl,$(CLUSTER_SLEW_FAILS)/clock_slew.log) > /dev/null; then \
	  echo "the clock slew check passed weak clock leaves"; false; \
	else grep -q "clock pins are over the limit" $(CLUSTER_SLEW_FAILS)/clock_slew.log \
	  || { echo "the clock slew check stopped before judging, see $(CLUSTER_SLEW_FAILS)/clock_slew.log"; false; }; \
	  grep -E "^(damaged|clock slew: func_SS)" $(CLUSTER_SLEW_FAILS)/clock_slew.log; fi

# every check of the sign-off command on the routed top, once the clock slew holds
cluster-signoff: $(CLUSTER_DIR)/final.gds $(CLUSTER_DIR)/clock_slew.txt
	signoff run -j $(THREADS) $(CLUSTER_SIGNOFF) $(CLUSTER_SIGNOFF_VARS) $(SIGNOFF_ARGS) -D cluster=$(CLUSTER_DIR) -D partition=$(patsubst %/,%,$(dir $(PARTITION_GDS)))

# one session for each timing view, one thread each and three side by side; the slow functional one also writes
# the abstract
$(CLUSTER_TIMING_VIEWS):
	@mkdir -p $@

$(CLUSTER_TIMING_VIEWS)/%: override THREADS = 1

timing_view_mode = $(word 1,$(subst _, ,$*))
timing_view_corner = $(word 2,$(subst _, ,$*))

$(CLUSTER_TIMING_VIEWS)/demapper_cluster_%.lib: $(CLUSTER_FINAL_DB) $(CLUSTER_DIR)/final.spef flow/demapper_cluster/handoff.tcl \
  $(CLUSTER_SDC_FILES) $(CLUSTER_VIEWS)/views.stamp | $(CLUSTER_TIMING_VIEWS)
	@FINAL_DB=$(CLUSTER_FINAL_DB) FINAL_SPEF=$(CLUSTER_DIR)/final.spef VIEW_DIR=$(@D) VIEW_MODE=$(timing_view_mode) \
	  VIEW_CORNER=$(timing_view_corner) VIEW_SDC=constraints/$(CLUSTER)/$(timing_view_mode).sdc \
	  $(if $(filter func_SS,$*),VIEW_LEF=$(@D)/demapper_cluster.lef) \
	  LIB_FILES="$(call corner_lib_files,$(timing_view_corner))" MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef \
	  MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_$(timing_view_corner).lib \
	  $(call run_layout,flow/demapper_cluster/handoff.tcl,$(@D)/$*.log)

cluster-timing-views: $(foreach mode,$(CLUSTER_MODES),$(foreach corner,$(CLUSTER_CORNERS),\
  $(CLUSTER_TIMING_VIEWS)/demapper_cluster_$(mode)_$(corner).lib))

# views for the chip: GDS, LEF, Liberty of each mode at each corner, netlist, SPEF, constraints of each mode, the
# scan chains and the TAP's instructions, and the partition's netlist and SPEF for simulation and flat timing of the
# whole cluster; a mode that shares another's view gets none of its own, once its view is found equal
cluster-handoff: $(CLUSTER_DIR)/final.gds
	@echo "hand-off views of $(CLUSTER) in $(CLUSTER_HANDOFF)"
	@rm -rf $(CLUSTER_HANDOFF) $(CLUSTER_HANDOFF_LOGS) && mkdir -p $(CLUSTER_HANDOFF) $(CLUSTER_HANDOFF_LOGS)
	@$(MAKE) --no-print-directory -j $(CLUSTER_VIEW_JOBS) cluster-timing-views
	@python3 flow/demapper_cluster/view_shares.py $(CLUSTER_TIMING_VIEWS) --corners $(CLUSTER_CORNERS) \
	  --shares $(CLUSTER_VIEW_SHARES)
	@for mode in $(CLUSTER_VIEW_MODES); do \
	  for corner in $(CLUSTER_CORNERS); do \
	    cp $(CLUSTER_TIMING_VIEWS)/demapper_cluster_$${mode}_$$corner.lib $(CLUSTER_HANDOFF); \
	    grep -H "^worst slack" $(CLUSTER_TIMING_VIEWS)/$${mode}_$$corner.log; \
	  done; \
	done
	@cp $(CLUSTER_TIMING_VIEWS)/demapper_cluster.lef $(CLUSTER_HANDOFF)
	@for corner in $(CLUSTER_CORNERS); do \
	  FINAL_DB=$(CLUSTER_FINAL_DB) FINAL_SPEF=$(CLUSTER_DIR)/final.spef HANDOFF_DIR=$(CLUSTER_HANDOFF) \
	    MODE_SDCS="$(CLUSTER_MODE_SDCS)" VIEW_CORNER=$$corner LIB_FILES="$$(case $$corner in SS) echo "$(SLOW_LIB_FILES)";; \
	    TT) echo "$(TYPICAL_LIB_FILES)";; FF) echo "$(FAST_LIB_FILES)";; esac)" \
	    MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_$$corner.lib \
	    $(call run_layout,flow/demapper_cluster/handoff_sdc.tcl,$(CLUSTER_HANDOFF_LOGS)/sdc_$$corner.log) || exit 1; \
	done
	@cp $(CLUSTER_DIR)/final.gds $(CLUSTER_HANDOFF)/demapper_cluster.gds
	@cp $(CLUSTER_DIR)/final.v $(CLUSTER_HANDOFF)/demapper_cluster.v
	@cp $(CLUSTER_DIR)/final.spef $(CLUSTER_HANDOFF)/demapper_cluster.spef
	@cp $(PARTITION_DIR)/final.v $(CLUSTER_HANDOFF)/demapper_partition.v
	@for corner in $(CLUSTER_CORNERS); do \
	  cp $(CLUSTER_VIEWS)/demapper_partition_$$corner.spef $(CLUSTER_HANDOFF)/demapper_partition_$$corner.spef; \
	done
	@python3 flow/demapper_cluster/scan_chains.py $(PARTITION_CHAINS) $(CLUSTER_DIR)/scan_chains.tsv \
	  $(CLUSTER_HANDOFF)/scan_chains.tsv
	@python3 flow/demapper_cluster/tap_instructions.py rtl/top $(CLUSTER_HANDOFF)/tap_instructions.txt
# the instructions also as a BSDL fragment, checked against the text that the TAP simulation reads
	@python3 flow/demapper_cluster/tap_instructions.py rtl/top --bsdl $(CLUSTER_HANDOFF)/demapper_cluster.bsd
	@python3 scripts/check_bsdl.py $(CLUSTER_HANDOFF)/demapper_cluster.bsd --instructions $(CLUSTER_HANDOFF)/tap_instructions.txt
	$(call handoff_extra,$(CLUSTER_HANDOFF))
	@ls $(CLUSTER_HANDOFF)

# size, SHA-256 and writer of every file of the hand-off set; make signoff writes the hand-off and its manifest
# before the simulations, which read the hand-off's chain and instruction descriptions, and a release copies the
# manifest into runs/
CLUSTER_MANIFEST ?= $(CLUSTER_DIR)/handoff_manifest.rst
CLUSTER_MANIFEST_SCRIPT ?= flow/demapper_cluster/manifest.py
PROJECT_CHECKS += cluster-handoff cluster-manifest cluster-manifest-fails
.PHONY: cluster-manifest cluster-manifest-fails

cluster-manifest:
	@python3 $(CLUSTER_MANIFEST_SCRIPT) $(CLUSTER_HANDOFF) $(CLUSTER_MANIFEST)

# the manifest of a set without its BSDL fragment, which must fail on that file alone
CLUSTER_MANIFEST_FAILS := $(CLUSTER_DIR)/manifest_fails
cluster-manifest-fails:
	@rm -rf $(CLUSTER_MANIFEST_FAILS) && mkdir -p $(CLUSTER_MANIFEST_FAILS)/handoff
	@test -f $(CLUSTER_HANDOFF)/demapper_cluster.bsd || { echo "FAIL $@: $(CLUSTER_HANDOFF) has no BSDL fragment to leave out"; false; }
	@for file in $(CLUSTER_HANDOFF)/*; do ln -s $$(realpath $$file) $(CLUSTER_MANIFEST_FAILS)/handoff/; done
	@rm $(CLUSTER_MANIFEST_FAILS)/handoff/demapper_cluster.bsd
	@if python3 $(CLUSTER_MANIFEST_SCRIPT) $(CLUSTER_MANIFEST_FAILS)/handoff $(CLUSTER_MANIFEST_FAILS)/manifest.rst \
	  > $(CLUSTER_MANIFEST_FAILS)/manifest.log; then echo "FAIL $@: the manifest passed a set without its BSDL fragment"; false; fi
	@test "$$(grep -c ^FAIL $(CLUSTER_MANIFEST_FAILS)/manifest.log)" = 1 && grep -q "demapper_cluster.bsd is missing" \
	  $(CLUSTER_MANIFEST_FAILS)/manifest.log || { cat $(CLUSTER_MANIFEST_FAILS)/manifest.log; echo "FAIL $@: not the failure expected"; false; }
	@echo "PASS $@: $$(cat $(CLUSTER_MANIFEST_FAILS)/manifest.log)"

# the TAP's descriptions from the RTL alone, with the BSDL fragment's own check, and that check on a copy whose
# BIST_STATUS opcode is one bit short and whose BIST_STATUS register has no length, where it must fail on both
TAP_DESCRIPTION := $(BUILD)/tap_description
.PHONY: tap-bsdl tap-bsdl-fails

tap-bsdl:
	@mkdir -p $(TAP_DESCRIPTION)
	@python3 flow/demapper_cluster/tap_instructions.py rtl/top $(TAP_DESCRIPTION)/tap_instructions.txt \
	  --bsdl $(TAP_DESCRIPTION)/demapper_cluster.bsd
	@python3 scripts/check_bsdl.py $(TAP_DESCRIPTION)/demapper_cluster.bsd --instructions $(TAP_DESCRIPTION)/tap_instructions.txt

tap-bsdl-fails: tap-bsdl
	@sed -E -e 's/^(  "BIST_STATUS +\()[01]([01]+\))/\1\2/' -e 's/(BIST_STATUS)\[[0-9]+\]/\1/' \
	  $(TAP_DESCRIPTION)/demapper_cluster.bsd > $(TAP_DESCRIPTION)/damaged.bsd
	@if python3 scripts/check_bsdl.py $(TAP_DESCRIPTION)/damaged.bsd > $(TAP_DESCRIPTION)/damaged.log; then \
	  echo "FAIL $@: the check passed the damaged fragment"; false; fi
	@grep -q "INSTRUCTION_OPCODE: BIST_STATUS has opcode [01]*," $(TAP_DESCRIPTION)/damaged.log \
	  && grep -q "REGISTER_ACCESS: register BIST_STATUS has no length" $(TAP_DESCRIPTION)/damaged.log \
	  && test "$$(grep -c ^FAIL $(TAP_DESCRIPTION)/damaged.log)" = 2 \
	  || { cat $(TAP_DESCRIPTION)/damaged.log; echo "FAIL $@: not the failures expected"; false; }
	@echo "PASS $@: the check failed on the damaged fragment"; sed "s/^/  /" $(TAP_DESCRIPTION)/damaged.log

# static drop of the top's grid with planned power, before any placement
cluster-drop-estimate: | $(CLUSTER_DIR)
	@echo "drop estimate of $(CLUSTER)"
	@ESTIMATE_DIR=$(CLUSTER_DIR)/estimate $(call run_layout,$(CLUSTER_DROP_ESTIMATE),$(CLUSTER_DIR)/drop_estimate.log)
	@cat $(CLUSTER_DIR)/estimate/drop.txt

# the grid's bump feed points into the sign-off configuration
cluster-power-sources: $(CLUSTER_DIR)/floorplan.odb
	@python3 flow/demapper_cluster/power_sources.py $(CLUSTER_DIR)/power_sources.tsv $(CLUSTER_POWER_SOURCES)

# constraints and taps before routing, on the placed top
cluster-early: $(CLUSTER_DIR)/place.odb
	@python3 flow/demapper_cluster/power_sources.py --check $(CLUSTER_DIR)/power_sources.tsv $(CLUSTER_POWER_SOURCES)
	signoff run -j $(THREADS) $(CLUSTER_SIGNOFF) $(CLUSTER_SIGNOFF_VARS) --early $(CLUSTER_DIR)/place.def

cluster-picture: $(CLUSTER_DIR)/place.odb
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef \
	  PICTURE_DEF=$(CLUSTER_DIR)/place.def PICTURE=$(CLUSTER_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/demapper_cluster/picture.tcl > $(CLUSTER_DIR)/picture.log 2>&1

# the routed top with its clock wires
cluster-route-picture: $(CLUSTER_FINAL_DB)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef \
	  PICTURE_DEF=$(CLUSTER_DIR)/final.def PICTURE=$(CLUSTER_DIR)/final.png PICTURE_RESOLUTION=1.0 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/common/picture.tcl \
	  > $(CLUSTER_DIR)/route_picture.log 2>&1

# the grid above M6 where P6 meets P7, with a bump column and its rows
cluster-grid-picture: $(CLUSTER_FINAL_DB)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef \
	  PICTURE_DEF=$(CLUSTER_DIR)/final.def PICTURE=$(CLUSTER_DIR)/grid.png PICTURE_RESOLUTION=0.05 \
	  PICTURE_AREA="1160 70 1210 120" QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  flow/common/picture.tcl > $(CLUSTER_DIR)/grid_picture.log 2>&1

# sources, lock, bench and mutants; the partition's modules are drawn here too
cluster-sources:
	signoff run -j $(THREADS) $(CLUSTER_SIGNOFF) $(CLUSTER_SIGNOFF_VARS) --only lock,design,bench,mutants

# constraints before the partition is routed: on the synthesized top, whose partitions have no views yet
cluster-early-synthesis: $(CLUSTER_DIR)/synth/netlist.v
	signoff run -j $(THREADS) $(CLUSTER_SIGNOFF) $(CLUSTER_SIGNOFF_VARS) --early $(CLUSTER_DIR)/synth/netlist.v
