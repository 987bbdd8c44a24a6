# release 1.4: release 1.2's partition and top laid out anew from the RTL with the control ring's reset behaviour
# mended (specification, section Control ring), with its own build folders and sign-off names and the same locked
# limits; it is built by release 1.2's settings, which take their folders from the release's name
include flow/release_1_2.mk

# sign-off settings of the release
CLUSTER_POWER_SOURCES := signoff/demapper_cluster_1_4.toml
PARTITION_SIGNOFF_VARS = -D release=$(RELEASE_SUFFIX) -D design=$(PARTITION_JSON) \
  -D release_settings=signoff/demapper_partition_1_4.toml -D partition=$(BUILD)/demapper_partition
CLUSTER_SIGNOFF_VARS = -D release=$(RELEASE_SUFFIX) -D design=$(CLUSTER_JSON) -D release_settings=$(CLUSTER_POWER_SOURCES) \
  -D coverage_settings=signoff/demapper_cluster_coverage_1_4.toml \
  -D partition_report=build/signoff/demapper_partition$(RELEASE_SUFFIX)/report.json

# the partition is laid out anew, so release 1.2's check that it equals release 1.1's block does not apply
PROJECT_CHECKS := $(filter-out partition-identity partition-identity-fails,$(PROJECT_CHECKS))

# the shared pair's ownership assertion in the matrix pipeline's testbench, with its broken copy
include flow/release_1_3/pair_owned.mk

# the directed bench's runs of the control ring after its reset, on the RTL and on the RTL before the mend
include flow/release_1_4/ring_reset_bench.mk

# unit testbenches of the top's TAP, register node, spine head and reset synchronizer
include flow/release_1_4/top_unit_benches.mk
