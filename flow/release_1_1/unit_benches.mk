# unit testbenches of release 1.1, each on cases generated into its own folder
UNIT_BUILD := $(BUILD)/unit
comma := ,
UNIT_DETECTOR_VECTORS := 4000
UNIT_BENCHES := unit-detector unit-detector-directed unit-whitener unit-coefficient-memory unit-bist-engine \
  unit-partition

PROJECT_CHECKS += unit-benches unit-bench-fails
.PHONY: unit-benches unit-bench-fails $(UNIT_BENCHES)

unit-benches: $(UNIT_BENCHES)

# a bench passes when the simulator exits 0 and the log holds its closing line: $(call run_...) $(call unit_verdict,LOG,PATTERN)
unit_verdict = && grep -E '$(2)' $(1) || { tail -n 20 $(1); false; }

# detector on random cases, with a core reset part way through
unit-detector:
	@mkdir -p $(UNIT_BUILD)/detector
	@python3 tests/unit/detector/generate_cases.py $(UNIT_BUILD)/detector --vectors $(UNIT_DETECTOR_VECTORS) --seed 1
	@python3 tests/unit/detector/search_bounds.py $(UNIT_BUILD)/detector --candidates 2 > $(UNIT_BUILD)/detector/bounds.log \
	  || { cat $(UNIT_BUILD)/detector/bounds.log; false; }
	@$(call run_bench,tests/unit/detector/detector_1_1.f,detector_1_1_tb,CANDIDATES=2,+cases=$(UNIT_BUILD)/detector \
	  +reset_at=1500,$(UNIT_BUILD)/detector/bench.log) $(call unit_verdict,$(UNIT_BUILD)/detector/bench.log,^PASS: )

# detector on the directed cases at the corners of the formats, followed by random cases of another seed,
# because the bench also asks for second reads after one and two cycles of wait, which the directed set alone
# never gives
unit-detector-directed:
	@mkdir -p $(UNIT_BUILD)/detector_directed/directed $(UNIT_BUILD)/detector_directed/random
	@python3 tests/unit/detector/directed_cases.py $(UNIT_BUILD)/detector_directed/directed
	@python3 tests/unit/detector/search_bounds.py $(UNIT_BUILD)/detector_directed/directed --candidates 2 \
	  > $(UNIT_BUILD)/detector_directed/bounds.log || { cat $(UNIT_BUILD)/detector_directed/bounds.log; false; }
	@python3 tests/unit/detector/generate_cases.py $(UNIT_BUILD)/detector_directed/random --vectors 1000 --seed 2
	@for name in stimulus expected_2; do \
	  grep -hv '^//' $(UNIT_BUILD)/detector_directed/directed/$$name.hex $(UNIT_BUILD)/detector_directed/random/$$name.hex \
	    > $(UNIT_BUILD)/detector_directed/$$name.hex; \
	done
	@printf '%08x\n' $$(wc -l < $(UNIT_BUILD)/detector_directed/stimulus.hex) > $(UNIT_BUILD)/detector_directed/count.hex
	@$(call run_bench,tests/unit/detector/detector_1_1.f,detector_1_1_tb,CANDIDATES=2,+cases=$(UNIT_BUILD)/detector_directed,$(UNIT_BUILD)/detector_directed/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/detector_directed/bench.log,^PASS: )

unit-whitener:
	@mkdir -p $(UNIT_BUILD)/whitener
	@python3 tests/unit/detector/generate_whitener_cases.py $(UNIT_BUILD)/whitener
	@$(call run_bench_local,tests/unit/detector/whitener.f,whitener_tb,,+cases=$(UNIT_BUILD)/whitener,$(UNIT_BUILD)/whitener/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/whitener/bench.log,^PASS$$)

unit-coefficient-memory:
	@mkdir -p $(UNIT_BUILD)/coefficient_memory
	@$(call run_bench_local,tests/unit/memory/coefficient_memory_1_1.f,coefficient_memory_1_1_tb,,,$(UNIT_BUILD)/coefficient_memory/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/coefficient_memory/bench.log,^[0-9]+ passed$(comma) 0 failed$$)

unit-bist-engine:
	@mkdir -p $(UNIT_BUILD)/bist_engine
	@$(call run_bench_local,tests/unit/memory/bist_engine_1_1.f,bist_engine_tb,,,$(UNIT_BUILD)/bist_engine/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/bist_engine/bench.log,^[0-9]+ passed$(comma) 0 failed$$)

unit-partition:
	@mkdir -p $(UNIT_BUILD)/partition
	@$(call run_bench_local,tests/unit/partition/demapper_partition_1_1.f,demapper_partition_1_1_tb,,,$(UNIT_BUILD)/partition/bench.log) \
	  $(call unit_verdict,$(UNIT_BUILD)/partition/bench.log,^PASS$$)

# the whitener bench on its cases with one expected word changed, which must fail
unit-bench-fails:
	@mkdir -p $(UNIT_BUILD)/whitener_damaged
	@python3 tests/unit/detector/generate_whitener_cases.py $(UNIT_BUILD)/whitener_damaged --vectors 200
	@awk '/^[0-9a-f]/ && !done { last = substr($$0, length($$0), 1); \
	  $$0 = substr($$0, 1, length($$0) - 1) substr("1032547698badcfe", index("0123456789abcdef", last), 1); done = 1 } 1' \
	  $(UNIT_BUILD)/whitener_damaged/whitener_expected.hex > $(UNIT_BUILD)/whitener_damaged/expected.tmp
	@mv $(UNIT_BUILD)/whitener_damaged/expected.tmp $(UNIT_BUILD)/whitener_damaged/whitener_expected.hex
	@if $(call run_bench_local,tests/unit/detector/whitener.f,whitener_tb,,+cases=$(UNIT_BUILD)/whitener_damaged,$(UNIT_BUILD)/whitener_damaged/bench.log) \
	  && grep -q '^PASS$$' $(UNIT_BUILD)/whitener_damaged/bench.log; then \
	  echo "the whitener bench passed a damaged expected word"; false; \
	else grep -E '^whitener: .* [1-9][0-9]* errors$$' $(UNIT_BUILD)/whitener_damaged/bench.log; fi
