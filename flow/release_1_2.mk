# release 1.2: the top's derivative with recovered area, on release 1.1's partition, with its own design description,
# build folders and sign-off settings, and the same locked limits under sign-off names of its own

# the partition is release 1.1's, built by release 1.1's settings from the same files
include flow/release_1_1.mk

UNIT_BUILD := $(BUILD)/unit

CLUSTER_JSON := designs/demapper_cluster_1_2.json

# sign-off settings of the derivative
CLUSTER_POWER_SOURCES := signoff/demapper_cluster_1_2.toml
PARTITION_SIGNOFF_VARS = -D release=$(RELEASE_SUFFIX) -D design=$(PARTITION_JSON) \
  -D release_settings=signoff/demapper_partition_1_2.toml -D partition=$(BUILD)/demapper_partition
CLUSTER_SIGNOFF_VARS = -D release=$(RELEASE_SUFFIX) -D design=$(CLUSTER_JSON) -D release_settings=$(CLUSTER_POWER_SOURCES) \
  -D partition_report=build/signoff/demapper_partition$(RELEASE_SUFFIX)/report.json

# center region of the top, derived in the specification, section Floorplan (release 1.2): the bump grid needs a
# die of 1,266.0 um, and 34.6 um, one M7 pitch less than release 1.1's 40 um, keeps the partitions on its grid's phase
export CENTER_WIDTH := 34.6

# the drop estimate at 1.25 times release 1.1's measured workload power, 85.7 mW a partition and 10.4 mW for its
# top, which bounds release 1.2's smaller top
export ESTIMATE_PARTITION_POWER := 107.1
export ESTIMATE_TOP_POWER := 13.0

# the top's floorplan step and drop estimate with that center region and release 1.1's grid
CLUSTER_INIT := flow/release_1_2/cluster_init.tcl
CLUSTER_FLOORPLAN_SETTINGS := flow/release_1_1/cluster_pdn.tcl flow/release_1_2/floorplan.tcl
CLUSTER_DROP_ESTIMATE := flow/release_1_2/drop_estimate.tcl

# per-unit sizes of the top, and unit testbenches of the units that the derivative changes
-include flow/release_1_2/unit_sizes.mk
-include flow/release_1_2/unit_benches.mk

# the spacing of sums at the matrix pipeline and the coefficient deadline, by enumeration
-include flow/release_1_2/checks.mk

# the partition is release 1.1's, file for file
include flow/release_1_2/partition_identity.mk

# the top's equivalence with its RTL, with the partitions as boxes
-include flow/release_1_2/cluster_equiv.mk
