SIM_DIR ?= $(BUILD)/simulation_checks
SIM_SCRIPTS := scripts/simulation
SIM_CASES := tests/cases/simulation
SIM_CELLS = $(SIM_DIR)/cells/cells.f
SIM_MODELS := tb/macros/fakeregfile_64x64.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v
SIM_SCAN_BENCH := $(SIM_SCRIPTS)/scan_pattern_pkg.sv $(SIM_SCRIPTS)/scan_tap_monitor.sv
SIM_TIME_LIMIT ?= 1800

# the routed netlists, the partition's chains as the flow recorded them, and the cluster's chains and TAP as the
# hand-off describes them, so that the descriptions that the chip takes are proven on the netlists
SIM_PARTITION_NETLIST ?= $(BUILD)/demapper_partition/final.v
SIM_PARTITION_CHAINS ?= $(BUILD)/demapper_partition/scan_chains.tsv
SIM_CLUSTER_NETLIST ?= $(BUILD)/demapper_cluster/final.v
SIM_CLUSTER_ON = $(SIM_CLUSTER_NETLIST) with 8 x $(SIM_PARTITION_NETLIST)
SIM_HANDOFF ?= $(BUILD)/demapper_cluster/handoff
SIM_CLUSTER_CHAINS ?= $(SIM_HANDOFF)/scan_chains.tsv
SIM_TAP_INSTRUCTIONS ?= $(SIM_HANDOFF)/tap_instructions.txt

SIM_CHECKS := scan-shift-partition scan-shift-cluster bist-tap four-state-partition four-state-cluster
SIM_FAILS := $(addsuffix -fails,$(SIM_CHECKS))
SIM_DESCRIPTION_FAILS := scan-shift-cluster-description-fails scan-shift-cluster-lockup-fails bist-tap-description-fails
SIM_PARTITION_CHECKS := scan-shift-partition scan-shift-partition-fails four-state-partition four-state-partition-fails

PROJECT_CHECKS += $(SIM_CHECKS) $(SIM_FAILS) $(SIM_DESCRIPTION_FAILS)

.PHONY: simulation-checks simulation-placed-partition $(SIM_CHECKS) $(SIM_FAILS) $(SIM_DESCRIPTION_FAILS)

$(SIM_CELLS): $(SIM_SCRIPTS)/cell_models.py
	@python3 $< --kit $(PLATFORM_DIR)/verilog/stdcell --flavours $(VT_TAGS) --out $(dir $@)

# one run and its verdict, from the target's own SIM_BENCH, SIM_SOURCES, SIM_CHAINS, SIM_CHAIN_TABLE with
# SIM_CHAIN_NETLISTS, SIM_TAP_TABLE, SIM_ON and, on a damaged input, SIM_EXPECTED_FAILURE
define simulate
	@python3 $(SIM_SCRIPTS)/prepare.py --check $@ --out $(SIM_DIR)/$@/files.f --cells $(SIM_CELLS) \
	  --sources $(SIM_SOURCES) $(if $(SIM_CHAINS),--chains $(SIM_CHAINS)) \
	  $(if $(SIM_CHAIN_TABLE),--chain-table $(SIM_CHAIN_TABLE) --chain-netlists $(SIM_CHAIN_NETLISTS)) \
	  $(if $(SIM_TAP_TABLE),--tap-table $(SIM_TAP_TABLE))
	@start=$$(date +%s); \
	timeout $(SIM_TIME_LIMIT) $(call run_simulation,$(SIM_DIR)/$@/files.f,$(SIM_BENCH),$(SIM_DIR)/$@/simulation.log); \
	status=$$?; \
	python3 $(SIM_SCRIPTS)/verdict.py $(SIM_DIR)/$@/simulation.log --check $@ --status $$status \
	  --seconds $$(($$(date +%s) - start)) --on "$(SIM_ON)" $(if $(SIM_EXPECTED_FAILURE),--expect-failure '$(SIM_EXPECTED_FAILURE)') \
	  > $(SIM_DIR)/$@/verdict.txt; \
	status=$$?; cat $(SIM_DIR)/$@/verdict.txt; exit $$status
endef

# a damaged copy of an input, made before the run
define damage
	@mkdir -p $(SIM_DIR)/$@
	@python3 $(SIM_CASES)/damage.py $(1) || { echo "FAIL $@: no damaged input"; exit 1; }
endef

# scan shift through every chain: test_mode and scan_en high, clk and ring_clk at 10 ns with a skew that changes
# side every cycle
scan-shift-partition scan-shift-partition-fails: SIM_BENCH = scan_shift_partition_tb
scan-shift-partition scan-shift-partition-fails: SIM_CHAINS = length=$(SIM_PARTITION_CHAINS)
scan-shift-partition: SIM_SOURCES = $(SIM_SCAN_BENCH) $(SIM_SCRIPTS)/scan_shift_partition_tb.sv $(SIM_PARTITION_NETLIST) \
  $(SIM_MODELS)
scan-shift-partition: SIM_ON = $(SIM_PARTITION_NETLIST)
scan-shift-partition: $(SIM_CELLS)
	$(simulate)

# the cluster's chains, their ports, order and segment lengths from the hand-off's chain table, and its lockup latches
# against those on the netlists' chains
SIM_CLUSTER_SCAN := scan-shift-cluster scan-shift-cluster-fails scan-shift-cluster-description-fails \
  scan-shift-cluster-lockup-fails
$(SIM_CLUSTER_SCAN): SIM_BENCH = scan_shift_cluster_tb
$(SIM_CLUSTER_SCAN): SIM_CHAIN_NETLISTS = $(SIM_CLUSTER_NETLIST) $(SIM_PARTITION_NETLIST)
scan-shift-cluster scan-shift-cluster-fails: SIM_CHAIN_TABLE = $(SIM_CLUSTER_CHAINS)
scan-shift-cluster: SIM_SOURCES = $(SIM_SCAN_BENCH) $(SIM_SCRIPTS)/scan_shift_cluster_tb.sv $(SIM_CLUSTER_NETLIST) \
  $(SIM_PARTITION_NETLIST) $(SIM_MODELS)
scan-shift-cluster: SIM_ON = $(SIM_CLUSTER_ON), chains of $(SIM_CLUSTER_CHAINS)
scan-shift-cluster: $(SIM_CELLS)
	$(simulate)

# March C- on all 80 memories, IDCODE, the instruction capture and the length behind every code, all through the TAP,
# with the codes and lengths of the hand-off's instruction description
bist-tap bist-tap-fails bist-tap-description-fails: SIM_BENCH = bist_tap_tb
bist-tap bist-tap-fails: SIM_TAP_TABLE = $(SIM_TAP_INSTRUCTIONS)
bist-tap: SIM_SOURCES = $(SIM_SCRIPTS)/bist_tap_tb.sv $(SIM_CLUSTER_NETLIST) $(SIM_PARTITION_NETLIST) $(SIM_MODELS)
bist-tap: SIM_ON = $(SIM_CLUSTER_ON), instructions of $(SIM_TAP_INSTRUCTIONS)
bist-tap: $(SIM_CELLS)
	$(simulate)

# control outputs known after every reset, from an unknown start
four-state-partition four-state-partition-fails: SIM_BENCH = four_state_partition_tb
four-state-partition: SIM_SOURCES = $(SIM_SCRIPTS)/four_state_partition_tb.sv $(SIM_PARTITION_NETLIST) $(SIM_MODELS)
four-state-partition: SIM_ON = $(SIM_PARTITION_NETLIST)
four-state-partition: $(SIM_CELLS)
	$(simulate)

four-state-cluster four-state-cluster-fails: SIM_BENCH = four_state_cluster_tb
four-state-cluster: SIM_SOURCES = $(SIM_SCRIPTS)/four_state_cluster_tb.sv $(SIM_CLUSTER_NETLIST) $(SIM_PARTITION_NETLIST) \
  $(SIM_MODELS)
four-state-cluster: SIM_ON = $(SIM_CLUSTER_ON)
four-state-cluster: $(SIM_CELLS)
	$(simulate)

# each check once on a damaged copy of its input, where it must fail on the damage and on nothing else
scan-shift-partition-fails: SIM_SOURCES = $(SIM_SCAN_BENCH) $(SIM_SCRIPTS)/scan_shift_partition_tb.sv \
  $(SIM_DIR)/$@/partition.v $(SIM_MODELS)
scan-shift-partition-fails: SIM_ON = a copy of $(SIM_PARTITION_NETLIST) without the ring_clk to clk lockup latch of chain 6
scan-shift-partition-fails: SIM_EXPECTED_FAILURE = ^chain 6:
scan-shift-partition-fails: $(SIM_CELLS)
	$(call damage,lockup-bypass $(SIM_PARTITION_NETLIST) $(SIM_DIR)/$@/partition.v --latch scan_lockup_6_1)
	$(simulate)

# the skipped flop is in the top's share, between partitions 3 and 7
scan-shift-cluster-fails: SIM_SOURCES = $(SIM_SCAN_BENCH) $(SIM_SCRIPTS)/scan_shift_cluster_tb.sv $(SIM_DIR)/$@/cluster.v \
  $(SIM_PARTITION_NETLIST) $(SIM_MODELS)
scan-shift-cluster-fails: SIM_CHAIN_NETLISTS = $(SIM_DIR)/$@/cluster.v $(SIM_PARTITION_NETLIST)
scan-shift-cluster-fails: SIM_ON = a copy of $(SIM_CLUSTER_ON), with one flop of the top left out of chain 5
scan-shift-cluster-fails: SIM_EXPECTED_FAILURE = ^chain 5 at (partition [4-7]|scan_out):
scan-shift-cluster-fails: $(SIM_CELLS)
	$(call damage,scan-skip $(SIM_CLUSTER_NETLIST) $(SIM_DIR)/$@/cluster.v --chain 5)
	$(simulate)

# bit 37 of one window-buffer bank's read data stuck at 1: bank 2 of partition 5, status bit 8 + 10 * 5 + 7
bist-tap-fails: SIM_SOURCES = $(SIM_SCRIPTS)/bist_tap_tb.sv $(SIM_CLUSTER_NETLIST) $(SIM_PARTITION_NETLIST) \
  tb/macros/fakeregfile_64x64.v $(SIM_DIR)/$@/fakeram_256x64.v tb/macros/fakeram7_64x256.v
bist-tap-fails: SIM_ON = $(SIM_CLUSTER_ON), with one memory bit stuck
bist-tap-fails: SIM_EXPECTED_FAILURE = ^bist: done 0xff, status bits 65 failed$$
bist-tap-fails: $(SIM_CELLS)
	$(call damage,stuck-bit tb/macros/fakeram_256x64.v $(SIM_DIR)/$@/fakeram_256x64.v \
	  --instance 'gen_partition[5].u_partition.u_window.u_bank[2].u_macro' --port rd_out --bit 37)
	$(simulate)

# the hand-off's descriptions damaged, with the netlists intact: chain 2 described one flop longer in P6, chain 4 with
# one lockup latch more, and BIST_STATUS one bit shorter, which also leaves the last fail flag of P7 unread
scan-shift-cluster-description-fails: SIM_CHAIN_TABLE = $(SIM_DIR)/$@/scan_chains.tsv
scan-shift-cluster-description-fails: SIM_SOURCES = $(SIM_SCAN_BENCH) $(SIM_SCRIPTS)/scan_shift_cluster_tb.sv \
  $(SIM_CLUSTER_NETLIST) $(SIM_PARTITION_NETLIST) $(SIM_MODELS)
scan-shift-cluster-description-fails: SIM_ON = $(SIM_CLUSTER_ON), with chain 2 described one flop longer in partition 6
scan-shift-cluster-description-fails: SIM_EXPECTED_FAILURE = ^chain 2 at (partition [4-6]|scan_out):
scan-shift-cluster-description-fails: $(SIM_CELLS)
	$(call damage,chain-table $(SIM_CLUSTER_CHAINS) $(SIM_DIR)/$@/scan_chains.tsv --chain 2 \
	  --segment 'gen_partition[6].u_partition' --add 1)
	$(simulate)

scan-shift-cluster-lockup-fails: SIM_CHAIN_TABLE = $(SIM_DIR)/$@/scan_chains.tsv
scan-shift-cluster-lockup-fails: SIM_SOURCES = $(SIM_SCAN_BENCH) $(SIM_SCRIPTS)/scan_shift_cluster_tb.sv \
  $(SIM_CLUSTER_NETLIST) $(SIM_PARTITION_NETLIST) $(SIM_MODELS)
scan-shift-cluster-lockup-fails: SIM_ON = $(SIM_CLUSTER_ON), with chain 4 described with one lockup latch more
scan-shift-cluster-lockup-fails: SIM_EXPECTED_FAILURE = ^chain 4 lockup latches: 10 in the table, 9 on the chain
scan-shift-cluster-lockup-fails: $(SIM_CELLS)
	$(call damage,chain-table $(SIM_CLUSTER_CHAINS) $(SIM_DIR)/$@/scan_chains.tsv --chain 4 --lockups 1)
	$(simulate)

bist-tap-description-fails: SIM_TAP_TABLE = $(SIM_DIR)/$@/tap_instructions.txt
bist-tap-description-fails: SIM_SOURCES = $(SIM_SCRIPTS)/bist_tap_tb.sv $(SIM_CLUSTER_NETLIST) $(SIM_PARTITION_NETLIST) \
  $(SIM_MODELS)
bist-tap-description-fails: SIM_ON = $(SIM_CLUSTER_ON), with BIST_STATUS described 87 bits long
bist-tap-description-fails: SIM_EXPECTED_FAILURE = ^(length of BIST_STATUS: 88 measured, 87 described|status in the run: |bist: done 0xff, status bits 87 failed$$)
bist-tap-description-fails: $(SIM_CELLS)
	$(call damage,tap-table $(SIM_TAP_INSTRUCTIONS) $(SIM_DIR)/$@/tap_instructions.txt --register BIST_STATUS --length 87)
	$(simulate)

four-state-partition-fails: SIM_SOURCES = $(SIM_SCRIPTS)/four_state_partition_tb.sv $(SIM_DIR)/$@/partition.v $(SIM_MODELS)
four-state-partition-fails: SIM_ON = a copy of $(SIM_PARTITION_NETLIST) whose llr_out_valid flop holds its own state
four-state-partition-fails: SIM_EXPECTED_FAILURE = ^llr_out_valid:
four-state-partition-fails: $(SIM_CELLS)
	$(call damage,hold-flop $(SIM_PARTITION_NETLIST) $(SIM_DIR)/$@/partition.v --port llr_out_valid)
	$(simulate)

four-state-cluster-fails: SIM_SOURCES = $(SIM_SCRIPTS)/four_state_cluster_tb.sv $(SIM_DIR)/$@/cluster.v \
  $(SIM_PARTITION_NETLIST) $(SIM_MODELS)
four-state-cluster-fails: SIM_ON = a copy of $(SIM_CLUSTER_ON), whose llr_valid flop holds its own state
four-state-cluster-fails: SIM_EXPECTED_FAILURE = ^llr_valid:
four-state-cluster-fails: $(SIM_CELLS)
	$(call damage,hold-flop $(SIM_CLUSTER_NETLIST) $(SIM_DIR)/$@/cluster.v --port llr_valid)
	$(simulate)

# every check and its damaged run, one at a time, and the last line counts them
simulation-checks:
	@mkdir -p $(SIM_DIR)
	@passed=0; failed=0; \
	for check in $(SIM_RUNS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIM_DIR)/$$check.out 2>&1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	  grep -E "^(PASS|FAIL) $$check:" $(SIM_DIR)/$$check.out || { tail -n 5 $(SIM_DIR)/$$check.out; echo "FAIL $$check"; }; \
	done; \
	echo "simulation: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

simulation-checks: SIM_RUNS = $(foreach check,$(SIM_CHECKS),$(check) $(check)-fails) $(SIM_DESCRIPTION_FAILS)

# the partition's checks before routing, on its placed netlist, whose chains are stitched already
simulation-placed-partition:
	@$(MAKE) --no-print-directory simulation-checks SIM_RUNS="$(SIM_PARTITION_CHECKS)" SIM_DIR=$(SIM_DIR)/placed \
	  SIM_PARTITION_NETLIST=$(BUILD)/demapper_partition/place.v
