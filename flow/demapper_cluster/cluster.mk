CLUSTER := demapper_cluster
CLUSTER_DIR := build/$(CLUSTER)
CLUSTER_JSON := design.json
CLUSTER_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_JSON))
CLUSTER_SDC := constraints/$(CLUSTER)/flow.sdc
CLUSTER_SDC_FILES := $(sort $(wildcard constraints/$(CLUSTER)/*.sdc))
CLUSTER_SIGNOFF := signoff/$(CLUSTER).toml
CLUSTER_VIEWS := $(CLUSTER_DIR)/views
TYPICAL_LIB_FILES := $(call LIB_VT,L,TT) $(call LIB_VT,R,TT)

# the routed partition database that the top's views of it come from
PARTITION_VIEW_DB ?= $(PARTITION_DIR)/route.odb

# four threads for every tool run of the top, whatever the command line says
$(CLUSTER_DIR)/% cluster-drop-estimate cluster-early cluster-early-synthesis: override THREADS = 4

CLUSTER_ENV = DESIGN=$(CLUSTER) RESULT_DIR=$(CLUSTER_DIR) THREADS=$(THREADS) LIB_FILES="$(SLOW_LIB_FILES)" \
  MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_SS.lib \
  FLOW_SDC=$(CLUSTER_SDC) SHIFT_SDC=constraints/$(CLUSTER)/shift.sdc SYNTH_NETLIST=$(CLUSTER_DIR)/synth/netlist.v

.PHONY: cluster-sources cluster-early-synthesis cluster cluster-synth cluster-views cluster-floorplan cluster-place cluster-drop-estimate cluster-early \
  cluster-picture cluster-power-sources

CI_CHECKS += cluster-sources cluster-early-synthesis

cluster: cluster-place
cluster-synth: $(CLUSTER_DIR)/synth/netlist.v
cluster-views: $(CLUSTER_VIEWS)/views.stamp
cluster-floorplan: $(CLUSTER_DIR)/floorplan.odb
cluster-place: $(CLUSTER_DIR)/place.odb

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
	  flow/demapper_cluster/init.tcl flow/demapper_cluster/floorplan.tcl flow/demapper_cluster/pdn.tcl \
	  flow/demapper_cluster/pins.tcl

$(CLUSTER_DIR)/floorplan.odb: $(CLUSTER_DIR)/floorplan.stamp $(CLUSTER_VIEWS)/views.stamp | $(CLUSTER_DIR)/synth/netlist.v
	@echo "floorplan of $(CLUSTER)"
	@$(CLUSTER_ENV) $(call run_layout,flow/demapper_cluster/init.tcl,$(CLUSTER_DIR)/floorplan.log)
	@grep -E "^scan:" $(CLUSTER_DIR)/floorplan.log

# global placement, the top's share of the scan chains, detailed placement
$(CLUSTER_DIR)/place.stamp: $(CLUSTER_DIR)/floorplan.stamp FORCE
	@flow/common/stamp.sh $@ $< flow/demapper_cluster/place.tcl

$(CLUSTER_DIR)/place.odb: $(CLUSTER_DIR)/place.stamp | $(CLUSTER_DIR)/floorplan.odb
	@echo "placement of $(CLUSTER)"
	@$(CLUSTER_ENV) $(call run_layout,flow/demapper_cluster/place.tcl,$(CLUSTER_DIR)/place.log)
	@grep -E "^(scan:|tns|wns|Design area)" $(CLUSTER_DIR)/place.log

# static drop of the top's grid with planned power, before any placement
cluster-drop-estimate: | $(CLUSTER_DIR)
	@echo "drop estimate of $(CLUSTER)"
	@ESTIMATE_DIR=$(CLUSTER_DIR)/estimate $(call run_layout,flow/demapper_cluster/drop_estimate.tcl,$(CLUSTER_DIR)/drop_estimate.log)
	@cat $(CLUSTER_DIR)/estimate/drop.txt

# the grid's bump feed points into the sign-off configuration
cluster-power-sources: $(CLUSTER_DIR)/floorplan.odb
	@python3 flow/demapper_cluster/power_sources.py $(CLUSTER_DIR)/power_sources.tsv $(CLUSTER_SIGNOFF)

# constraints and taps before routing, on the placed top
cluster-early: $(CLUSTER_DIR)/place.odb
	@python3 flow/demapper_cluster/power_sources.py --check $(CLUSTER_DIR)/power_sources.tsv $(CLUSTER_SIGNOFF)
	signoff run -j $(THREADS) $(CLUSTER_SIGNOFF) --early $(CLUSTER_DIR)/place.def

cluster-picture: $(CLUSTER_DIR)/place.odb
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef \
	  PICTURE_DEF=$(CLUSTER_DIR)/place.def PICTURE=$(CLUSTER_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/demapper_cluster/picture.tcl > $(CLUSTER_DIR)/picture.log 2>&1

# sources, lock, bench and mutants; the partition's modules are drawn here too
cluster-sources:
	signoff run -j $(THREADS) $(CLUSTER_SIGNOFF) --only lock,design,bench,mutants

# constraints before the partition is routed: on the synthesized top, whose partitions have no views yet
cluster-early-synthesis: $(CLUSTER_DIR)/synth/netlist.v
	signoff run -j $(THREADS) $(CLUSTER_SIGNOFF) --early $(CLUSTER_DIR)/synth/netlist.v
