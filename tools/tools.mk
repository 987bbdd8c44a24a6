# tools that run each step
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 6

# synthesis: $(call run_synthesis,LOG)
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); false; }

# a layout step: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }

# equivalence of a placed netlist with the RTL: $(call run_equivalence,LOG), with the variables of tools/equiv.sh
run_equivalence = tools/equiv.sh > $(1) 2>&1 && cat $(1) || { cat $(1); false; }

# a netlist simulation from an unknown start, with the cells' timing off: $(call run_simulation,FILE_LIST,BENCH,LOG)
SIM_THREADS ?= 4
run_simulation = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) > $(3) 2>&1

# every tool that the flow calls is installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) openroad klayout signoff; do \
	  command -v $$tool > /dev/null 2>&1 || { echo "$$tool is not installed"; exit 1; }; \
	done

# synthesis with every module kept apart, for the cells of each unit: $(call run_unit_sizes,LOG)
run_unit_sizes = $(SYNTH_TOOL) tools/unit_sizes.tcl > $(1) 2>&1 || { tail -n 30 $(1); false; }

# an RTL testbench: $(call run_bench,FILE_LIST,BENCH,PARAMETERS,PLUSARGS,LOG), with the list's paths from the
# project's root; run_bench_local takes them from the list's own folder
run_bench = $(SIM_TOOL) sim -f $(1) --top $(2) $(addprefix -G ,$(3)) --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) $(4) > $(5) 2>&1
run_bench_local = $(SIM_TOOL) sim -F $(1) --top $(2) $(addprefix -G ,$(3)) --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) $(4) > $(5) 2>&1
