# release 1.3: release 1.2 revised by metal alone, with the layout's revision number readable; make rebuilds
# release 1.2's final databases with release 1.2's settings, and the revision stage of each level runs on them

include flow/release_1_2.mk

BUILD := build/release_1_3
RELEASE_SUFFIX := -1.3
UNIT_BUILD := $(BUILD)/unit

# patched copies of the RTL and benches
ECO_SOURCES := $(BUILD)/eco_sources
-include flow/release_1_3/patches.mk

# folders of both levels, as partition.mk and cluster.mk name them
REVISION_PARTITION := $(BUILD)/demapper_partition
REVISION_CLUSTER := $(BUILD)/demapper_cluster

# design descriptions of the patched RTL, which the sign-off, the new synthesis and the equivalence proofs read; the
# flow itself keeps release 1.2's descriptions, so that it rebuilds release 1.2's databases
REVISION_PARTITION_JSON := designs/demapper_partition_1_3.json
REVISION_CLUSTER_JSON := designs/demapper_cluster_1_3.json
revision_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# revision stage
# the stage runs in the ECO stage's recipe, after release 1.2's own ECO and its scene check: it holds that
# database to release 1.2's recorded hashes, keeps it as start.*, and writes the revised final.* in its place,
# so that the GDS, the views and every check of the flow read the revision
START_HASHES := flow/release_1_3/start_hashes.tsv
REVISION_SCRIPTS := flow/release_1_3/revision.tcl flow/common/eco.tcl $(START_HASHES) flow/release_1_3/start_hashes.py

$(REVISION_PARTITION)/revision.stamp: FORCE | $(REVISION_PARTITION)
	@flow/common/stamp.sh $@ eco/demapper_partition_connections.tsv $(REVISION_SCRIPTS)
$(REVISION_PARTITION)/final.odb: $(REVISION_PARTITION)/revision.stamp

$(REVISION_CLUSTER)/revision.stamp: $(REVISION_PARTITION)/final.odb FORCE | $(REVISION_CLUSTER)
	@flow/common/stamp.sh $@ eco/demapper_cluster_connections.tsv $(REVISION_SCRIPTS) flow/demapper_cluster/views.tcl \
	  $(REVISION_PARTITION)/final.odb
$(REVISION_CLUSTER)/final.odb: $(REVISION_CLUSTER)/revision.stamp

revision_level = $(if $(filter $(REVISION_PARTITION),$(1)),partition,cluster)
revision_layers = $(if $(filter $(REVISION_PARTITION),$(1)),SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6,SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7)

# the top's start was laid out with the partition's start, so its stages read the start's views of the partition, kept
# in start_views; the revised partition's views take the place of views, which every later step reads
PARTITION_VIEW_DB := $(REVISION_PARTITION)/start.odb
REVISION_START_VIEWS := $(REVISION_CLUSTER)/start_views
override CLUSTER_ENV = DESIGN=$(CLUSTER) RESULT_DIR=$(CLUSTER_DIR) THREADS=$(THREADS) LIB_FILES="$(SLOW_LIB_FILES)" \
  MACRO_LEFS=$(REVISION_START_VIEWS)/demapper_partition.lef MACRO_LIB_FILES=$(REVISION_START_VIEWS)/demapper_partition_SS.lib \
  FAST_LIB_FILES="$(FAST_LIB_FILES)" PARTITION_FAST_LIB=$(REVISION_START_VIEWS)/demapper_partition_FF.lib \
  FLOW_SDC=$(CLUSTER_SDC) SHIFT_SDC=constraints/$(CLUSTER)/shift.sdc SYNTH_NETLIST=$(CLUSTER_DIR)/synth/netlist.v

$(REVISION_START_VIEWS)/views.stamp: $(REVISION_CLUSTER)/views/views.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(REVISION_CLUSTER)/views/demapper_partition* $(@D)/
	@touch $@
$(REVISION_CLUSTER)/floorplan.odb: $(REVISION_START_VIEWS)/views.stamp

# the revised partition's views, one corner a session
define revision_views
@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SLOW_LIB_FILES)";; TT) libs="$(TYPICAL_LIB_FILES)";; FF) libs="$(FAST_LIB_FILES)";; esac; \
	  PARTITION_DB=$(REVISION_PARTITION)/final.odb PARTITION_SDC=$(PARTITION_SDC) VIEW_DIR=$(CLUSTER_VIEWS) VIEW_CORNER=$$corner \
	    LIB_FILES="$$libs" $(call run_layout,flow/demapper_cluster/views.tcl,$(CLUSTER_VIEWS)/views_$$corner.log) || exit 1; \
	done
@echo "revision: views of $(PARTITION) from $(REVISION_PARTITION)/final.odb in $(CLUSTER_VIEWS)"
endef

define revision_stage
@python3 flow/release_1_3/start_hashes.py $(START_HASHES) $(call revision_level,$(1)) $(1)
@for suffix in odb def v spef; do mv -f $(1)/final.$$suffix $(1)/start.$$suffix; done
$(if $(filter $(REVISION_CLUSTER),$(1)),$(revision_views))
@echo "revision of $(notdir $(1))"
@START_DB=$(1)/start.odb START_SPEF=$(1)/start.spef CONNECTIONS=eco/demapper_$(call revision_level,$(1))_connections.tsv \
	  $(if $(filter $(REVISION_PARTITION),$(1)),$(PARTITION_ENV) FAST_LIB_FILES="$(FAST_LIB_FILES)" MODE_SDCS="$(PARTITION_MODE_SDCS)",\
	  $(CLUSTER_ENV) MACRO_LEFS=$(CLUSTER_VIEWS)/demapper_partition.lef MACRO_LIB_FILES=$(CLUSTER_VIEWS)/demapper_partition_SS.lib \
	  PARTITION_FAST_LIB=$(CLUSTER_VIEWS)/demapper_partition_FF.lib MODE_SDCS="$(CLUSTER_MODE_SDCS)") \
	  $(call revision_layers,$(1)) $(call run_layout,flow/release_1_3/revision.tcl,$(1)/revision.log)
@grep -E "^(revision: (net .* routed|[0-9]+ scenes)|eco: after)" $(1)/revision.log
endef

# release 1.1's check of the ECO stage's report, then the revision
define eco_check
@python3 flow/release_1_1/eco_scenes.py $(1)/eco.log "$(ECO_SCENES)"
$(revision_stage)
endef

# new synthesis of the patched RTL, which the sign-off's equivalence checks take as their reference netlist
REVISION_SYNTH := $(BUILD)/revision_synth
$(REVISION_SYNTH)/%: override THREADS = 4

$(REVISION_SYNTH)/demapper_partition/synth.stamp: FORCE | eco-sources
	@mkdir -p $(@D)
	@flow/common/stamp.sh $@ $(REVISION_PARTITION_JSON) $(call revision_files,$(REVISION_PARTITION_JSON)) tools/synth.tcl \
	  $(PARTITION_SDC_FILES) flow/common/asap7.mk $(PARTITION_REGISTER_NAMES) \
	  -- '$(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(PARTITION_FLAT_ARRAYS)'

$(REVISION_SYNTH)/demapper_partition/netlist.v: $(REVISION_SYNTH)/demapper_partition/synth.stamp
	@echo "synthesis of $(PARTITION) from the patched RTL"
	@$(PARTITION_ENV) SYNTH_DIR=$(@D) RTL_FILES="$(call revision_files,$(REVISION_PARTITION_JSON))" SYNTH_SDC=$(PARTITION_SDC) \
	  SYNTH_FLAT_ARRAYS=$(PARTITION_FLAT_ARRAYS) SYNTH_REGISTER_NAMES=$(PARTITION_REGISTER_NAMES) \
	  $(call run_synthesis,$(@D)/synth.log)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt

$(REVISION_SYNTH)/demapper_cluster/synth.stamp: FORCE | eco-sources
	@mkdir -p $(@D)
	@flow/common/stamp.sh $@ $(REVISION_CLUSTER_JSON) $(call revision_files,$(REVISION_CLUSTER_JSON)) tools/synth.tcl \
	  $(CLUSTER_SDC_FILES) flow/common/asap7.mk -- $(SLOW_LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL)

$(REVISION_SYNTH)/demapper_cluster/netlist.v: $(REVISION_SYNTH)/demapper_cluster/synth.stamp
	@echo "synthesis of $(CLUSTER) from the patched RTL"
	@$(CLUSTER_ENV) SYNTH_DIR=$(@D) RTL_FILES="$(call revision_files,$(REVISION_CLUSTER_JSON))" SYNTH_SDC=$(CLUSTER_SDC) \
	  BLACKBOXES=demapper_partition MACRO_LEFS= MACRO_LIB_FILES= $(call run_synthesis,$(@D)/synth.log)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt

.PHONY: revision-synth
revision-synth: $(REVISION_SYNTH)/demapper_partition/netlist.v $(REVISION_SYNTH)/demapper_cluster/netlist.v

# sign-off of the revision, with the frozen table, under release 1.3's names and the same limits
override PARTITION_SIGNOFF := signoff/demapper_partition_1_3.toml
override CLUSTER_SIGNOFF := signoff/demapper_cluster_1_3.toml
PARTITION_SIGNOFF_VARS =
CLUSTER_SIGNOFF_VARS =
partition-signoff: $(REVISION_SYNTH)/demapper_partition/netlist.v
cluster-signoff: $(REVISION_SYNTH)/demapper_cluster/netlist.v

# checks of the start
# the start of each level against release 1.2's hashes, on a copy of the partition's start DEF with one line
# changed, which must stop the stage
PROJECT_CHECKS += revision-start-fails start-identity start-identity-fails
.PHONY: revision-start-fails start-identity start-identity-fails
REVISION_START_FAILS := $(BUILD)/revision_start_fails

revision-start-fails:
	@rm -rf $(REVISION_START_FAILS) && mkdir -p $(REVISION_START_FAILS)
	@cp $(REVISION_PARTITION)/start.v $(REVISION_START_FAILS)/final.v
	@sed '0,/^DIEAREA/s/^DIEAREA.*/& # changed/' $(REVISION_PARTITION)/start.def > $(REVISION_START_FAILS)/final.def
	@if python3 flow/release_1_3/start_hashes.py $(START_HASHES) partition $(REVISION_START_FAILS) \
	  > $(REVISION_START_FAILS)/check.log; then echo "FAIL $@: the start check passed a changed DEF"; false; \
	else grep -E "^FAIL start of partition: .*final.def differs" $(REVISION_START_FAILS)/check.log; fi

# the partition's start is release 1.1's block, file for file, with the start's views of it
start-identity:
	@python3 flow/release_1_3/start_identity.py $(PARTITION_HASHES) $(REVISION_PARTITION) $(REVISION_START_VIEWS)

# the same comparison against the revised views, which must fail on them
start-identity-fails:
	@if python3 flow/release_1_3/start_identity.py $(PARTITION_HASHES) $(REVISION_PARTITION) $(CLUSTER_VIEWS) \
	  > $(BUILD)/start_identity_fails.log; then echo "FAIL $@: the identity check passed the revised views"; false; \
	else grep -E "^FAIL demapper_partition_SS.spef: " $(BUILD)/start_identity_fails.log; fi

# release 1.2's identity check reads the revised partition, so the start's check takes its place; release 1.2's
# proof on the synthesized top reads the flow's synthesis of release 1.2's RTL, so the proof on the new synthesis
# takes its place
PROJECT_CHECKS := $(filter-out partition-identity partition-identity-fails cluster-equiv-synthesis \
  cluster-equiv-synthesis-fails,$(PROJECT_CHECKS))

# the top's equivalence with the patched RTL: on the revised routed netlist, and on the new synthesis
CLUSTER_EQUIV_RTL = $(filter %_pkg.sv rtl/cells/% rtl/ring/ring_node.sv rtl/matrix/% rtl/release_1_2/% rtl/top/% \
  $(ECO_SOURCES)/rtl/top/%,$(call revision_files,$(REVISION_CLUSTER_JSON)))
CLUSTER_EQUIV_NETLIST = $(REVISION_CLUSTER)/final.v
REVISION_EQUIV := $(BUILD)/revision_equiv

# the proof follows the stages of the synthesis of the RTL it proves against, so the revised netlist is proved with
# those of the new synthesis; the flow's synthesis is of release 1.2's RTL, whose stages pair no register with the
# patched RTL's
cluster_equivalence = DESIGN=$(CLUSTER) RTL_FILES="$(CLUSTER_EQUIV_RTL) $(4)" NETLIST=$(1) \
  HINTS=$(REVISION_SYNTH)/demapper_cluster/hints WORK=$(2) LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(5)" \
  CLOCKS="clk ring_clk tck" SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out OPEN_PINS="$(CLUSTER_EQUIV_OPEN_PINS)" \
  BOXES=$(PARTITION) THREADS=$(THREADS) BUDGET=600 tools/equiv_cluster_1_2.sh > $(3) 2>&1

# release 1.2's targets of this proof name release 1.2's folders in their prerequisites, which a release 1.3 build
# never makes, so release 1.3 proves the revised routed netlist under targets of its own
PROJECT_CHECKS := $(filter-out cluster-equiv cluster-equiv-fails,$(PROJECT_CHECKS))
PROJECT_CHECKS += revision-equiv revision-equiv-fails
.PHONY: revision-equiv revision-equiv-fails
revision-equiv revision-equiv-fails: override THREADS = 4

revision-equiv: $(REVISION_SYNTH)/demapper_cluster/netlist.v
	@test -f $(CLUSTER_EQUIV_VIEW) || { echo "FAIL $@: $(CLUSTER_EQUIV_VIEW) is missing"; false; }
	@rm -rf $(REVISION_EQUIV)/routed && mkdir -p $(REVISION_EQUIV)/routed
	@$(call cluster_equiv_passes,$(CLUSTER_EQUIV_NETLIST),$(REVISION_EQUIV)/routed/work,$(REVISION_EQUIV)/routed/equiv.log,,$(cluster_equiv_view))

revision-equiv-fails: $(REVISION_SYNTH)/demapper_cluster/netlist.v
	@test -f $(CLUSTER_EQUIV_VIEW) || { echo "FAIL $@: $(CLUSTER_EQUIV_VIEW) is missing"; false; }
	@rm -rf $(REVISION_EQUIV)/routed_fails && mkdir -p $(REVISION_EQUIV)/routed_fails
	@$(call cluster_equiv_fails,$(CLUSTER_EQUIV_NETLIST),$(REVISION_EQUIV)/routed_fails,,$(cluster_equiv_view))
PROJECT_CHECKS += revision-equiv-synthesis revision-equiv-synthesis-fails
.PHONY: revision-equiv-synthesis revision-equiv-synthesis-fails
revision-equiv-synthesis revision-equiv-synthesis-fails: override THREADS = 4

revision-equiv-synthesis: $(REVISION_SYNTH)/demapper_cluster/netlist.v
	@rm -rf $(REVISION_EQUIV)/synthesis && mkdir -p $(REVISION_EQUIV)/synthesis
	@$(call cluster_equiv_header,$(REVISION_EQUIV)/synthesis)
	@box=$(REVISION_EQUIV)/synthesis/partition_box.sv; log=$(REVISION_EQUIV)/synthesis/equiv.log; \
	$(call cluster_equiv_passes,$<,$(REVISION_EQUIV)/synthesis/work,$$log,$$box,)

revision-equiv-synthesis-fails: $(REVISION_SYNTH)/demapper_cluster/netlist.v
	@rm -rf $(REVISION_EQUIV)/synthesis_fails && mkdir -p $(REVISION_EQUIV)/synthesis_fails
	@$(call cluster_equiv_header,$(REVISION_EQUIV)/synthesis_fails)
	@box=$(REVISION_EQUIV)/synthesis_fails/partition_box.sv; \
	$(call cluster_equiv_fails,$<,$(REVISION_EQUIV)/synthesis_fails,$$box,)

# hand-off set
# the TAP's descriptions come from the top's RTL with the patched files in place, and the set also gives the spare
# cells and connections of the revision at both levels
REVISION_TAP_RTL := $(BUILD)/tap_rtl
CLUSTER_MANIFEST_SCRIPT := flow/release_1_3/manifest.py

define handoff_extra
@python3 flow/release_1_1/pin_bump_tables.py $(1)/demapper_cluster.lef $(CLUSTER_POWER_SOURCES) $(1)
@rm -rf $(REVISION_TAP_RTL) && mkdir -p $(REVISION_TAP_RTL) && cp rtl/top/*.sv $(REVISION_TAP_RTL)/ \
  && cp $(ECO_SOURCES)/rtl/top/*.sv $(REVISION_TAP_RTL)/
@python3 flow/demapper_cluster/tap_instructions.py $(REVISION_TAP_RTL) $(1)/tap_instructions.txt
@python3 flow/demapper_cluster/tap_instructions.py $(REVISION_TAP_RTL) --bsdl $(1)/demapper_cluster.bsd
@python3 scripts/check_bsdl.py $(1)/demapper_cluster.bsd --instructions $(1)/tap_instructions.txt
@for level in partition cluster; do \
  python3 flow/release_1_3/spare_table.py $(BUILD)/demapper_$$level/spares.tsv $(BUILD)/demapper_$$level/final.v \
    eco/demapper_$${level}_connections.tsv $(1)/spares_demapper_$$level.tsv || exit 1; \
  cp $(BUILD)/demapper_$$level/revision_connections.tsv $(1)/connections_demapper_$$level.tsv; \
done
endef

# the TAP's descriptions from the patched RTL alone, for continuous integration
.PHONY: revision-tap-bsdl
revision-tap-bsdl: eco-sources
	@rm -rf $(REVISION_TAP_RTL) && mkdir -p $(REVISION_TAP_RTL) $(TAP_DESCRIPTION) && cp rtl/top/*.sv $(REVISION_TAP_RTL)/ \
	  && cp $(ECO_SOURCES)/rtl/top/*.sv $(REVISION_TAP_RTL)/
	@python3 flow/demapper_cluster/tap_instructions.py $(REVISION_TAP_RTL) $(TAP_DESCRIPTION)/tap_instructions.txt \
	  --bsdl $(TAP_DESCRIPTION)/demapper_cluster.bsd
	@python3 scripts/check_bsdl.py $(TAP_DESCRIPTION)/demapper_cluster.bsd --instructions $(TAP_DESCRIPTION)/tap_instructions.txt
	@grep -q '"0010" &' $(TAP_DESCRIPTION)/demapper_cluster.bsd || { echo "FAIL $@: the BSDL does not give version 2"; false; }
	@echo "PASS $@: IDCODE version 2 in $(TAP_DESCRIPTION)/demapper_cluster.bsd"

# connections, the patched benches and the shared pair's assertion
-include flow/release_1_3/connection_check.mk
-include flow/release_1_3/pair_owned.mk

# patched sources and benches
# release 1.3's directed bench of the revision number and the patched unit benches, on the copies that
# flow/release_1_3/patches.mk makes
include flow/release_1_3/revision_bench.mk

# pictures of each changed region, with the revision's nets drawn bright over the dimmed layout
.PHONY: revision-pictures
revision_picture = klayout -b -r flow/release_1_3/revision_picture.py -rd def_file=$(1)/final.def -rd tech=$(1)/klayout.lyt \
  -rd nets="$$(awk -F'\t' '$$1 ~ /^([0-9]+|-)$$/ { print $$5 }' $(4) | sort -u | tr '\n' ' ')" -rd area="$(3)" \
  -rd out=$(1)/revision_$(2).png > $(1)/revision_$(2)_picture.log 2>&1 || { tail -n 20 $(1)/revision_$(2)_picture.log; false; }

revision-pictures:
	@$(call revision_picture,$(REVISION_PARTITION),ring_node,92 144 108 160,eco/demapper_partition_connections.tsv)
	@$(call revision_picture,$(REVISION_CLUSTER),ring_node,614 184 650 214,eco/demapper_cluster_connections.tsv)
	@$(call revision_picture,$(REVISION_CLUSTER),tap,0 160 6 175,eco/demapper_cluster_connections.tsv)
	@ls $(REVISION_PARTITION)/revision_*.png $(REVISION_CLUSTER)/revision_*.png

# the sign-off's sampled DRC windows that hold the revision's changed nets, checked or not, at each level
PROJECT_CHECKS += revision-drc-windows
.PHONY: revision-drc-windows
revision_nets = $$(awk -F'\t' '$$1 ~ /^([0-9]+|-)$$/ { print $$5 }' $(1) | sort -u | tr '\n' ' ')

revision-drc-windows:
	@for level in partition cluster; do \
	  klayout -b -r flow/release_1_3/drc_windows.py -rd def_file=$(BUILD)/demapper_$$level/final.def \
	    -rd tech=$(BUILD)/demapper_$$level/klayout.lyt -rd drc=build/signoff/demapper_$$level$(RELEASE_SUFFIX)/drc \
	    -rd nets="$(call revision_nets,eco/demapper_$${level}_connections.tsv)" -rd out=$(BUILD)/drc_windows_$$level.tsv \
	    > $(BUILD)/drc_windows_$$level.log 2>&1 || { cat $(BUILD)/drc_windows_$$level.log; exit 1; }; \
	  grep "^drc windows:" $(BUILD)/drc_windows_$$level.log; \
	done

# worst setup and hold into each flip-flop pin that the revision moves, on the start and on the revision
.PHONY: revision-paths
revision-paths: override THREADS = 4
revision_sinks = $$(awk -F'\t' '$$1 == "-" { print $$2 "/" $$3 }' $(1) | tr '\n' ' ')
revision_paths_files = PATHS_DB=$(1)/$$side.odb PATHS_SPEF=$(1)/$$side.spef PATHS_REPORT=$(1)/revision_paths_$$side.tsv \
  PATHS_SINKS="$(call revision_sinks,$(2))"

revision-paths:
	@for side in start final; do \
	  $(PARTITION_ENV) FAST_LIB_FILES="$(FAST_LIB_FILES)" MODE_SDCS="$(PARTITION_MODE_SDCS)" \
	    $(call revision_paths_files,$(REVISION_PARTITION),eco/demapper_partition_connections.tsv) \
	    $(call run_layout,flow/release_1_3/changed_paths.tcl,$(REVISION_PARTITION)/revision_paths_$$side.log) || exit 1; \
	done
	@for side in start final; do \
	  views=$(CLUSTER_VIEWS); test $$side = start && views=$(REVISION_START_VIEWS); \
	  $(CLUSTER_ENV) MACRO_LEFS=$$views/demapper_partition.lef MACRO_LIB_FILES=$$views/demapper_partition_SS.lib \
	    PARTITION_FAST_LIB=$$views/demapper_partition_FF.lib MODE_SDCS="$(CLUSTER_MODE_SDCS)" \
	    $(call revision_paths_files,$(REVISION_CLUSTER),eco/demapper_cluster_connections.tsv) \
	    $(call run_layout,flow/release_1_3/changed_paths.tcl,$(REVISION_CLUSTER)/revision_paths_$$side.log) || exit 1; \
	done
	@for level in $(REVISION_PARTITION) $(REVISION_CLUSTER); do \
	  paste $$level/revision_paths_start.tsv $$level/revision_paths_final.tsv \
	    | awk -F'\t' '{ printf "%s\t%s\tsetup %s -> %s\thold %s -> %s\n", $$1, $$2, $$3, $$7, $$4, $$8 }' \
	    > $$level/revision_paths.tsv && grep -E "func_(slow|fast)" $$level/revision_paths.tsv; \
	done
