# unit testbench of the matrix pipeline at release 1.2's spacing and latency, on the files that a design description
# lists for the pipeline, release 1.2's by default and release 1.0's for the run that must fail
MATRIX_BENCH_LATENCY ?= 47
MATRIX_SPACING ?= 31
MATRIX_DESIGN ?= $(CLUSTER_JSON)
MATRIX_LATENCY_1_0 := 47
MATRIX_BENCH := tests/unit/matrix/matrix_pipeline_1_2_tb.sv
MATRIX_EARLY_SPACING = $(shell echo $$(($(MATRIX_SPACING) - 1)))

PROJECT_CHECKS += unit-matrix-pipeline unit-matrix-pipeline-fails
.PHONY: unit-matrix-pipeline unit-matrix-pipeline-fails

# cases and file list into a folder: $(call matrix_cases,FOLDER,DESIGN,LATENCY)
matrix_cases = mkdir -p $(1) \
  && python3 tests/unit/matrix/generate_1_2.py $(1) --spacing $(MATRIX_SPACING) --latency $(3) > $(1)/generate.log \
  && python3 tests/unit/matrix/pipeline_files_1_2.py $(2) $(MATRIX_BENCH) > $(1)/files.f \
  || { cat $(1)/generate.log; false; }

unit-matrix-pipeline:
	@$(call matrix_cases,$(UNIT_BUILD)/matrix_pipeline,$(MATRIX_DESIGN),$(MATRIX_BENCH_LATENCY))
	@$(call run_bench,$(UNIT_BUILD)/matrix_pipeline/files.f,matrix_pipeline_1_2_tb,LATENCY=$(MATRIX_BENCH_LATENCY) \
	  SPACING=$(MATRIX_SPACING),+cases=$(UNIT_BUILD)/matrix_pipeline,$(UNIT_BUILD)/matrix_pipeline/bench.log) \
	  && grep -E '^PASS: ' $(UNIT_BUILD)/matrix_pipeline/bench.log || { tail -n 30 $(UNIT_BUILD)/matrix_pipeline/bench.log; false; }

# release 1.0's pipeline accepts every spacing of 16 or more, so the sum one cycle below the minimum spacing must
# fail the bench there, and nothing else may
unit-matrix-pipeline-fails:
	@$(call matrix_cases,$(UNIT_BUILD)/matrix_pipeline_1_0,design.json,$(MATRIX_LATENCY_1_0))
	@log=$(UNIT_BUILD)/matrix_pipeline_1_0/bench.log; \
	if $(call run_bench,$(UNIT_BUILD)/matrix_pipeline_1_0/files.f,matrix_pipeline_1_2_tb,LATENCY=$(MATRIX_LATENCY_1_0) \
	  SPACING=$(MATRIX_SPACING),+cases=$(UNIT_BUILD)/matrix_pipeline_1_0,$$log) && grep -q '^PASS: ' $$log; then \
	  echo "the matrix pipeline bench passed release 1.0's pipeline at spacing $(MATRIX_EARLY_SPACING)"; false; \
	else \
	  grep -E '^overrun case: sum [0-9]+ at spacing $(MATRIX_EARLY_SPACING) gave no overrun pulse' $$log \
	  && grep -E '^FAIL: [0-9]+ errors \(sweep 0, mixed 0, loading 0, reset 0, overrun [1-9][0-9]*, recovery 0, bench 0\)$$' $$log \
	  || { tail -n 30 $$log; false; }; \
	fi
