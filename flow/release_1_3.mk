# release 1.3: release 1.2 revised by metal alone, with the layout's revision number readable; make rebuilds
# release 1.2's final databases with release 1.2's settings, and the revision stage of each level runs on them

include flow/release_1_2.mk

BUILD := build/release_1_3
RELEASE_SUFFIX := -1.3
UNIT_BUILD := $(BUILD)/unit

# patched copies of the RTL and benches
ECO_SOURCES := $(BUILD)/eco_sources
-include flow/release_1_3/patches.mk
