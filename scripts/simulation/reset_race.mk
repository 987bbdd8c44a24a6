# from the project's root: make -f scripts/simulation/reset_race.mk reset-race [RACE_DESIGN=designs/...json]
SHELL := /bin/bash
.DEFAULT_GOAL := reset-race
include tools/tools.mk

RACE_DESIGN ?= designs/demapper_cluster_1_1.json
RACE_TEST ?= reset_ring
RACE_BUILD ?= build/reset_race/$(basename $(notdir $(RACE_DESIGN)))
RACE_MODELS := tb/macros/fakeregfile_64x64.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v
RACE_PROBE := scripts/simulation/reset_race_tb.sv
RACE_ORDER := tests/unit/top/reset_edge_order_tb.sv
RACE_IGNORE := data|random_state|command_valid|read_word|staged_word

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: reset-race reset-race-waves
.DELETE_ON_ERROR:

# the design's sources, the macro models and the bench, then the probe
$(RACE_BUILD)/bench.f: $(RACE_DESIGN)
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' $< $(RACE_MODELS) > $@

$(RACE_BUILD)/probe.f: $(RACE_BUILD)/bench.f
	@cat $< > $@
	@echo $(RACE_PROBE) >> $@

# Verilator's build of the probe, with the partitions' internals left out of its waveform
$(RACE_BUILD)/verilator/probe: $(RACE_BUILD)/probe.f $(RACE_PROBE) scripts/simulation/reset_race.vlt
	@$(VERILATOR) $(VERILATOR_FLAGS) --trace --top-module reset_race_tb scripts/simulation/reset_race.vlt -f $< \
	  --Mdir $(@D) -o probe > $(RACE_BUILD)/verilator_build.log 2>&1 || { tail -n 20 $(RACE_BUILD)/verilator_build.log; false; }

$(RACE_BUILD)/order/order.f: $(RACE_ORDER)
	@mkdir -p $(@D)
	@echo $< > $@

$(RACE_BUILD)/order/verilator/order: $(RACE_ORDER)
	@mkdir -p $(@D)
	@$(VERILATOR) $(VERILATOR_FLAGS) --top-module reset_edge_order_tb $< --Mdir $(@D) -o order \
	  > $(RACE_BUILD)/order/verilator_build.log 2>&1 || { tail -n 20 $(RACE_BUILD)/order/verilator_build.log; false; }

# every run prints its closing lines; a run without its closing line fails the target
race_lines = grep -E '^(ERROR|BENCH|rst_n falls .* on a clk edge|resets on a clk edge|reset task called|PASS)' $(1) \
  | sed 's/^/  /' && grep -qE '^(BENCH (PASS|FAIL)|PASS: order reported)' $(1) || { tail -n 20 $(1); false; }

reset-race: $(RACE_BUILD)/bench.f $(RACE_BUILD)/probe.f $(RACE_BUILD)/verilator/probe $(RACE_BUILD)/order/order.f \
  $(RACE_BUILD)/order/verilator/order
	@echo "event simulator, $(RACE_DESIGN), bench alone:"
	@$(call run_bench,$(RACE_BUILD)/bench.f,demapper_cluster_tb,,+test=$(RACE_TEST),$(RACE_BUILD)/event_bench.log); \
	  $(call race_lines,$(RACE_BUILD)/event_bench.log)
	@echo "event simulator, probe:"
	@$(call run_bench,$(RACE_BUILD)/probe.f,reset_race_tb,,+test=$(RACE_TEST),$(RACE_BUILD)/event_probe.log); \
	  $(call race_lines,$(RACE_BUILD)/event_probe.log)
	@echo "event simulator, probe with the beat of the reset's own edge taken out:"
	@$(call run_bench,$(RACE_BUILD)/probe.f,reset_race_tb,,+test=$(RACE_TEST) +drop_reset_beat,$(RACE_BUILD)/event_drop.log); \
	  $(call race_lines,$(RACE_BUILD)/event_drop.log)
	@echo "Verilator, probe:"
	@$(RACE_BUILD)/verilator/probe +test=$(RACE_TEST) > $(RACE_BUILD)/verilator_probe.log 2>&1; \
	  $(call race_lines,$(RACE_BUILD)/verilator_probe.log)
	@echo "Verilator, probe with the beat of the reset's own edge taken out:"
	@$(RACE_BUILD)/verilator/probe +test=$(RACE_TEST) +drop_reset_beat > $(RACE_BUILD)/verilator_drop.log 2>&1; \
	  $(call race_lines,$(RACE_BUILD)/verilator_drop.log)
	@echo "order of a reset task and a clk process on one edge, event simulator:"
	@$(call run_bench,$(RACE_BUILD)/order/order.f,reset_edge_order_tb,,,$(RACE_BUILD)/order/event.log); \
	  $(call race_lines,$(RACE_BUILD)/order/event.log)
	@echo "the same, Verilator:"
	@$(RACE_BUILD)/order/verilator/order > $(RACE_BUILD)/order/verilator.log 2>&1; \
	  $(call race_lines,$(RACE_BUILD)/order/verilator.log)

# waveforms of the probe in both simulators, and the signals whose values differ after the first 200 ns; data buses,
# which carry the bench's random filler outside valid beats, are left out
reset-race-waves: $(RACE_BUILD)/probe.f $(RACE_BUILD)/verilator/probe
	@$(call run_bench,$(RACE_BUILD)/probe.f,reset_race_tb,,+test=$(RACE_TEST) +dump=$(RACE_BUILD)/event.vcd,$(RACE_BUILD)/event_waves.log)
	@$(RACE_BUILD)/verilator/probe +test=$(RACE_TEST) +dump=$(RACE_BUILD)/verilator.vcd > $(RACE_BUILD)/verilator_waves.log 2>&1
	@python3 scripts/simulation/vcd_difference.py $(RACE_BUILD)/event.vcd $(RACE_BUILD)/verilator.vcd --from-ps 200000 \
	  --ignore '$(RACE_IGNORE)' --limit 200 > $(RACE_BUILD)/difference.txt
	@head -n 60 $(RACE_BUILD)/difference.txt
	@rm -f $(RACE_BUILD)/event.vcd $(RACE_BUILD)/verilator.vcd
