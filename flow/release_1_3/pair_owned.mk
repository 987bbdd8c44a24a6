# the shared pair's ownership assertion in the matrix pipeline's testbench, with a VPI library that counts every
# concurrent assertion's attempts, on release 1.2's pipeline and on a copy that breaks the ownership
include tools/assertion_counts.mk

PROJECT_CHECKS += pair-owned pair-owned-fails
.PHONY: pair-owned pair-owned-fails

PAIR_OWNED_ASSERTION := matrix_pipeline_1_2_tb.dut.u_column1.pair_owned
PAIR_OWNED_LINE = ^assertion $(subst .,\.,$(PAIR_OWNED_ASSERTION)):
PAIR_OWNED_LIBRARY := $(BUILD)/pair_owned/assertion_counts.so
PAIR_OWNED_PATCH := tests/release_1_3/pair_ownership_broken.patch
PAIR_OWNED_PARAMETERS = LATENCY=$(MATRIX_BENCH_LATENCY) SPACING=$(MATRIX_SPACING)

# the header with the standard's assertion callbacks comes with Verilator
VPI_INCLUDE = $(shell verilator --getenv VERILATOR_ROOT)/include/vltstd

$(PAIR_OWNED_LIBRARY): tests/release_1_3/assertion_counts.c
	@mkdir -p $(@D)
	gcc -shared -fPIC -O2 -Wall -Werror -I$(VPI_INCLUDE) -o $@ $<

# the assertion must be attempted and never fail, so a run that drops assertions fails here
pair-owned: $(PAIR_OWNED_LIBRARY)
	@$(call matrix_cases,$(BUILD)/pair_owned,$(MATRIX_DESIGN),$(MATRIX_BENCH_LATENCY))
	@folder=$(BUILD)/pair_owned; log=$$folder/bench.log; \
	grep -qx rtl/release_1_2/matrix_column1.sv $$folder/files.f \
	  || { echo "$$folder/files.f lists no rtl/release_1_2/matrix_column1.sv"; exit 1; }; \
	$(call run_bench_vpi,$$folder/files.f,matrix_pipeline_1_2_tb,$(PAIR_OWNED_PARAMETERS),+cases=$$folder,$(PAIR_OWNED_LIBRARY),$$log) \
	  && grep -E '^PASS: ' $$log \
	  && grep -E '$(PAIR_OWNED_LINE) [1-9][0-9]* attempts, [1-9][0-9]* passed, 0 failed, ' $$log \
	  || { tail -n 30 $$log; false; }

# the damaged column drives the same constant as column 2, so the bench's own checks still pass and the assertion
# alone must fail the run
pair-owned-fails: $(PAIR_OWNED_LIBRARY)
	@$(call matrix_cases,$(BUILD)/pair_owned_fails,$(MATRIX_DESIGN),$(MATRIX_BENCH_LATENCY))
	@folder=$(BUILD)/pair_owned_fails; copy=$$folder/matrix_column1.sv; log=$$folder/bench.log; \
	patch --quiet --fuzz=0 --reject-file=- -o - rtl/release_1_2/matrix_column1.sv < $(PAIR_OWNED_PATCH) > $$copy \
	  || { echo "$(PAIR_OWNED_PATCH) does not apply to rtl/release_1_2/matrix_column1.sv"; exit 1; }; \
	sed -i "s#^rtl/release_1_2/matrix_column1\.sv\$$#$$copy#" $$folder/files.f; \
	grep -qx $$copy $$folder/files.f || { echo "$$folder/files.f does not take $$copy"; exit 1; }; \
	if $(call run_bench_vpi,$$folder/files.f,matrix_pipeline_1_2_tb,$(PAIR_OWNED_PARAMETERS),+cases=$$folder,$(PAIR_OWNED_LIBRARY),$$log); then \
	  echo "the bench passed with column 1 driving the shared pair in column 2's step"; false; \
	else \
	  grep -q '^PASS: ' $$log \
	  && grep -E '$(PAIR_OWNED_LINE) [0-9]+ attempts, [0-9]+ passed, [1-9][0-9]* failed, ' $$log \
	  && grep -v '^assertion ' $$log | grep -m 2 -F 'u_column1.pair_owned' \
	  || { tail -n 30 $$log; false; }; \
	fi
