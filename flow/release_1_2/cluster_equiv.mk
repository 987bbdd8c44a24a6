# equivalence of the top's placed netlist, else its synthesized one, with release 1.2's RTL of the top, the
# partitions as boxes of their slow timing view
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

PROJECT_CHECKS += cluster-equiv cluster-equiv-fails
.PHONY: cluster-equiv cluster-equiv-fails
cluster-equiv cluster-equiv-fails: override THREADS = 4

# $(call cluster_equivalence,NETLIST,WORK,LOG)
cluster_equivalence = DESIGN=$(CLUSTER) RTL_FILES="$(CLUSTER_EQUIV_RTL)" NETLIST=$(1) HINTS=$(CLUSTER_DIR)/synth/hints \
  WORK=$(2) LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES=$$(realpath $(CLUSTER_VIEWS)/demapper_partition_SS.lib) \
  CLOCKS="clk ring_clk tck" SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out OPEN_PINS="$(CLUSTER_EQUIV_OPEN_PINS)" \
  BOXES=$(PARTITION) THREADS=$(THREADS) BUDGET=600 tools/equiv_cluster_1_2.sh > $(3) 2>&1

# CLUSTER_EQUIV_NETLIST names another netlist of the top, such as the routed one
CLUSTER_EQUIV_NETLIST ?=
cluster_equiv_netlist = $(or $(CLUSTER_EQUIV_NETLIST),$$(if test $(CLUSTER_DIR)/place.v -nt $(CLUSTER_DIR)/place.stamp; \
  then echo $(CLUSTER_DIR)/place.v; else echo $(CLUSTER_DIR)/synth/netlist.v; fi))

cluster-equiv: $(CLUSTER_EQUIV_DIR)/synth/netlist.v
	@test -f $(CLUSTER_VIEWS)/demapper_partition_SS.lib || { echo "FAIL $@: $(CLUSTER_VIEWS)/demapper_partition_SS.lib is missing"; false; }
	@netlist=$(cluster_equiv_netlist); echo "equivalence of $$netlist with the RTL"; \
	if $(call cluster_equivalence,$$netlist,$(CLUSTER_DIR)/equiv,$(CLUSTER_DIR)/equiv.log); then cat $(CLUSTER_DIR)/equiv.log; \
	else cat $(CLUSTER_DIR)/equiv.log; echo "FAIL $@"; false; fi

# the same proof on a copy with one gate of the matrix pipeline changed, which must end not equivalent, exit 1, at
# a coefficient pin of P3 or P4
CLUSTER_EQUIV_FAILS := $(CLUSTER_EQUIV_DIR)/equiv_fails
cluster-equiv-fails: $(CLUSTER_EQUIV_DIR)/synth/netlist.v
	@test -f $(CLUSTER_VIEWS)/demapper_partition_SS.lib || { echo "FAIL $@: $(CLUSTER_VIEWS)/demapper_partition_SS.lib is missing"; false; }
	@rm -rf $(CLUSTER_EQUIV_FAILS) && mkdir -p $(CLUSTER_EQUIV_FAILS)
	@netlist=$(cluster_equiv_netlist); \
	python3 flow/release_1_2/damage_gate.py $$netlist $(CLUSTER_EQUIV_FAILS)/damaged.v '$(CLUSTER_EQUIV_DAMAGE)' \
	  | tee $(CLUSTER_EQUIV_FAILS)/damage.log && test -s $(CLUSTER_EQUIV_FAILS)/damaged.v
	@status=0; $(call cluster_equivalence,$(CLUSTER_EQUIV_FAILS)/damaged.v,$(CLUSTER_EQUIV_FAILS)/work,$(CLUSTER_EQUIV_FAILS)/equiv.log) \
	  || status=$$?; \
	test $$status = 1 && grep -q "$(CLUSTER_EQUIV_EXPECTED)" $(CLUSTER_EQUIV_FAILS)/equiv.log \
	  || { cat $(CLUSTER_EQUIV_FAILS)/equiv.log; echo "FAIL $@: exit $$status, not the difference expected"; false; }
	@echo "PASS $@: $$(grep -h "^equivalence: " $(CLUSTER_EQUIV_FAILS)/equiv.log)"
