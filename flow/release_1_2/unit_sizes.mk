# cells, registers and area of each unit of the top, from a synthesis that keeps every module apart and leaves the
# partition a black box; the folder is named after the design description measured, so that the measurements of
# releases 1.1 and 1.2 stand side by side
CLUSTER_UNITS = $(BUILD)/cluster_units/$(basename $(notdir $(CLUSTER_JSON)))
CLUSTER_UNIT_SIZES_BEFORE ?=

.PHONY: cluster-unit-sizes
cluster-unit-sizes: override THREADS = 4

cluster-unit-sizes:
	@rm -rf $(CLUSTER_UNITS) && mkdir -p $(CLUSTER_UNITS)
	@files="$$(python3 flow/release_1_2/partition_box.py $(CLUSTER_UNITS)/partition_box.sv $(CLUSTER_RTL))" && \
	  $(CLUSTER_ENV) MACRO_LEFS= MACRO_LIB_FILES= SYNTH_DIR=$(CLUSTER_UNITS) SYNTH_SDC=$(CLUSTER_SDC) \
	  RTL_FILES="$$files $(CLUSTER_UNITS)/partition_box.sv" $(call run_unit_sizes,$(CLUSTER_UNITS)/synth.log)
	@python3 flow/release_1_2/top_unit_table.py $(CLUSTER_UNITS) \
	  $(if $(CLUSTER_UNIT_SIZES_BEFORE),--before $(CLUSTER_UNIT_SIZES_BEFORE)) > $(CLUSTER_UNITS)/units.rst
	@cat $(CLUSTER_UNITS)/units.rst
