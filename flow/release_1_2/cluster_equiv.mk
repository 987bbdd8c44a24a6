# equivalence of the top's netlist with release 1.2's RTL of the top, the partitions as boxes compared at their pins:
# cluster-equiv takes the placed netlist, else the synthesized one, with boxes of the partition's slow timing view,
# and cluster-equiv-synthesis takes the synthesized netlist with boxes of the partition's RTL header, so that it
# needs no partition build
CLUSTER_EQUIV_DIR := $(BUILD)/demapper_cluster
CLUSTER_EQUIV_RTL = $(filter %_pkg.sv rtl/cells/% rtl/ring/ring_node.sv rtl/matrix/% rtl/release_1_2/% rtl/top/%,$(CLUSTER_RTL))

# scan_en is held at 0, as the func, bist and tap modes hold it; test_mode is left free, since the proof holds
# without it

# the top's share of each chain runs from P3's scan_out through its own flip-flops and a lockup latch into P7's
# scan_in, where the RTL joins P3 to P7 directly; both sides leave P7's scan_in open, because with scan_en low the
# partition reads no scan_in, as its own equivalence with an RTL that has no scan path shows
CLUSTER_EQUIV_OPEN_PINS := gen_partition[7].u_partition/scan_in

# the damaged copy: a full adder of the first multiplier pair's sum row made a half adder, which reaches the
# partitions only on the coefficient buses of P3 and P4
CLUSTER_EQUIV_DAMAGE := u_matrix.u_column1.u_multiplier0.sum_row*
CLUSTER_EQUIV_EXPECTED := ^equivalence: not equivalent, exit 1, .*, first difference at gen_partition\[[34]\]\.u_partition\.coef_in_data\[

PROJECT_CHECKS += cluster-equiv cluster-equiv-fails cluster-equiv-synthesis cluster-equiv-synthesis-fails
.PHONY: cluster-equiv cluster-equiv-fails cluster-equiv-synthesis cluster-equiv-synthesis-fails
cluster-equiv cluster-equiv-fails cluster-equiv-synthesis cluster-equiv-synthesis-fails: override THREADS = 4

# $(call cluster_equivalence,NETLIST,WORK,LOG,BOX_RTL,BOX_LIB)
cluster_equivalence = DESIGN=$(CLUSTER) RTL_FILES="$(CLUSTER_EQUIV_RTL) $(4)" NETLIST=$(1) \
  HINTS=$(CLUSTER_DIR)/synth/hints WORK=$(2) LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(5)" \
  CLOCKS="clk ring_clk tck" SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out OPEN_PINS="$(CLUSTER_EQUIV_OPEN_PINS)" \
  BOXES=$(PARTITION) THREADS=$(THREADS) BUDGET=600 tools/equiv_cluster_1_2.sh > $(3) 2>&1

# the proof, which must end equivalent: $(call cluster_equiv_passes,NETLIST,WORK,LOG,BOX_RTL,BOX_LIB)
cluster_equiv_passes = echo "equivalence of $(1) with the RTL"; \
  if $(call cluster_equivalence,$(1),$(2),$(3),$(4),$(5)); then cat $(3); else cat $(3); echo "FAIL $@"; false; fi

# the proof on a copy with one gate of the matrix pipeline changed, which must end not equivalent, exit 1, at a
# coefficient pin of P3 or P4: $(call cluster_equiv_fails,NETLIST,FOLDER,BOX_RTL,BOX_LIB)
cluster_equiv_fails = python3 flow/release_1_2/damage_gate.py $(1) $(2)/damaged.v '$(CLUSTER_EQUIV_DAMAGE)' \
  | tee $(2)/damage.log && test -s $(2)/damaged.v || { echo "FAIL $@: no damaged copy"; exit 1; }; \
  status=0; $(call cluster_equivalence,$(2)/damaged.v,$(2)/work,$(2)/equiv.log,$(3),$(4)) || status=$$?; \
  test $$status = 1 && grep -q "$(CLUSTER_EQUIV_EXPECTED)" $(2)/equiv.log \
  || { cat $(2)/equiv.log; echo "FAIL $@: exit $$status, not the difference expected"; exit 1; }; \
  echo "PASS $@: $$(grep -h "^equivalence: " $(2)/equiv.log)"

# boxes of the slow view, which exists once the partition is routed

# CLUSTER_EQUIV_NETLIST names another netlist of the top, such as the routed one
CLUSTER_EQUIV_NETLIST ?=
cluster_equiv_netlist = $(or $(CLUSTER_EQUIV_NETLIST),$$(if test $(CLUSTER_DIR)/place.v -nt $(CLUSTER_DIR)/place.stamp; \
  then echo $(CLUSTER_DIR)/place.v; else echo $(CLUSTER_DIR)/synth/netlist.v; fi))
CLUSTER_EQUIV_VIEW = $(CLUSTER_VIEWS)/demapper_partition_SS.lib
cluster_equiv_view = $$(realpath $(CLUSTER_EQUIV_VIEW))

cluster-equiv: $(CLUSTER_EQUIV_DIR)/synth/netlist.v
	@test -f $(CLUSTER_EQUIV_VIEW) || \
	  { echo "FAIL $@: $(CLUSTER_EQUIV_VIEW) is missing (cluster-equiv-synthesis needs no view)"; false; }
	@netlist=$(cluster_equiv_netlist); \
	$(call cluster_equiv_passes,$$netlist,$(CLUSTER_DIR)/equiv,$(CLUSTER_DIR)/equiv.log,,$(cluster_equiv_view))

CLUSTER_EQUIV_FAILS := $(CLUSTER_EQUIV_DIR)/equiv_fails
cluster-equiv-fails: $(CLUSTER_EQUIV_DIR)/synth/netlist.v
	@test -f $(CLUSTER_EQUIV_VIEW) || \
	  { echo "FAIL $@: $(CLUSTER_EQUIV_VIEW) is missing (cluster-equiv-synthesis-fails needs no view)"; false; }
	@rm -rf $(CLUSTER_EQUIV_FAILS) && mkdir -p $(CLUSTER_EQUIV_FAILS)
	@netlist=$(cluster_equiv_netlist); \
	$(call cluster_equiv_fails,$$netlist,$(CLUSTER_EQUIV_FAILS),,$(cluster_equiv_view))

# boxes of the partition's RTL header, on the synthesized netlist, with no partition build

# the header is written anew from the partition's RTL on every run, so that the boxes follow its ports
CLUSTER_EQUIV_SYNTHESIS := $(CLUSTER_EQUIV_DIR)/equiv_synthesis
CLUSTER_EQUIV_SYNTHESIS_FAILS := $(CLUSTER_EQUIV_DIR)/equiv_synthesis_fails
cluster_equiv_header = python3 flow/release_1_2/partition_box.py $(1)/partition_box.sv $(CLUSTER_RTL) > /dev/null

cluster-equiv-synthesis: $(CLUSTER_EQUIV_DIR)/synth/netlist.v
	@rm -rf $(CLUSTER_EQUIV_SYNTHESIS) && mkdir -p $(CLUSTER_EQUIV_SYNTHESIS)
	@$(call cluster_equiv_header,$(CLUSTER_EQUIV_SYNTHESIS))
	@box=$(CLUSTER_EQUIV_SYNTHESIS)/partition_box.sv; log=$(CLUSTER_EQUIV_SYNTHESIS)/equiv.log; \
	$(call cluster_equiv_passes,$(CLUSTER_DIR)/synth/netlist.v,$(CLUSTER_EQUIV_SYNTHESIS)/work,$$log,$$box,)

cluster-equiv-synthesis-fails: $(CLUSTER_EQUIV_DIR)/synth/netlist.v
	@rm -rf $(CLUSTER_EQUIV_SYNTHESIS_FAILS) && mkdir -p $(CLUSTER_EQUIV_SYNTHESIS_FAILS)
	@$(call cluster_equiv_header,$(CLUSTER_EQUIV_SYNTHESIS_FAILS))
	@box=$(CLUSTER_EQUIV_SYNTHESIS_FAILS)/partition_box.sv; \
	$(call cluster_equiv_fails,$(CLUSTER_DIR)/synth/netlist.v,$(CLUSTER_EQUIV_SYNTHESIS_FAILS),$$box,)
