`verilator_config

// the race probe's waveform holds the top, its reset paths and the partitions' ring registers
tracing_off -file "rtl/detector/*"
tracing_off -file "rtl/matrix/*"
tracing_off -file "rtl/memory/*"
tracing_off -file "rtl/partition/*"
tracing_off -file "rtl/release_1_1/*"
tracing_on -file "rtl/release_1_1/demapper_partition.sv"
tracing_off -file "rtl/top/tap*"
tracing_off -file "tb/macros/*"
