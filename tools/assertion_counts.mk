# an RTL testbench with a VPI library loaded: $(call run_bench_vpi,FILE_LIST,BENCH,PARAMETERS,PLUSARGS,LIBRARY,LOG),
# with the list's paths from the project's root
run_bench_vpi = $(SIM_TOOL) sim -f $(1) --top $(2) $(addprefix -G ,$(3)) --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) -vpi $(5) $(4) > $(6) 2>&1
