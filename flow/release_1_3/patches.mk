# patched copies of the RTL and benches, at the committed files' paths under ECO_SOURCES; a patch that does not
# apply cleanly stops make
ECO_PATCHES := rtl cluster_bench directed_bench tap_unit_bench top_registers_unit_bench partition_registers_unit_bench \
  matrix_pipeline_unit_bench
ECO_APPLY := flow/release_1_3/eco_apply.sh
ECO_STAMPS := $(ECO_SOURCES)/stamps

# the committed files that a patch changes, from its own +++ lines
eco_files = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' eco/$(1).patch)

# each patch's copies are made together, again whenever the content of the patch, of a file that it changes or of
# the script that applies it changes, or a copy is missing
ECO_COPIES :=
define eco_patch_rules
ECO_FILES_$(1) := $$(call eco_files,$(1))
ECO_COPIES += $$(addprefix $$(ECO_SOURCES)/,$$(ECO_FILES_$(1)))

$$(ECO_STAMPS)/$(1).stamp: FORCE
	@mkdir -p $$(@D)
	@flow/common/stamp.sh $$@ eco/$(1).patch $$(ECO_FILES_$(1)) $$(ECO_APPLY)

$$(addprefix $$(ECO_SOURCES)/,$$(ECO_FILES_$(1))) &: $$(ECO_STAMPS)/$(1).stamp
	@$$(ECO_APPLY) eco/$(1).patch $$(ECO_SOURCES)
endef
$(foreach patch,$(ECO_PATCHES),$(eval $(call eco_patch_rules,$(patch))))

# a committed file or its patched copy, by path: $(call eco_path,rtl/top/top_registers.sv)
eco_path = $(if $(filter $(ECO_SOURCES)/$(1),$(ECO_COPIES)),$(ECO_SOURCES)/$(1),$(1))

.PHONY: eco-sources eco-sources-fails

eco-sources: $(ECO_COPIES)
	@echo "PASS $@: $(words $(ECO_PATCHES)) patches, $(words $(ECO_COPIES)) patched copies in $(ECO_SOURCES)"

# the RTL patch on damaged copies of the committed RTL, where it must be refused and leave no copy: the line that it
# changes altered (a failed hunk), the first context line of its hunk altered (which patch's default fuzz would pass),
# and a line added at the file's top (which an offset would pass)
ECO_FAILS := $(BUILD)/eco_sources_fails
ECO_DAMAGES := changed_line context_line offset
ECO_DAMAGED_FILE := rtl/top/tap_idcode_register.sv
eco_damage_changed_line := sed "s/VERSION = 4'h1;/VERSION = 4'h3;/"
eco_damage_context_line := sed "s|^  output logic        serial_out$$|&  // a comment added|"
eco_damage_offset := sed "1i // a line added above the module"

eco-sources-fails:
	@rm -rf $(ECO_FAILS) && mkdir -p $(ECO_FAILS)
	@for damage in $(ECO_DAMAGES); do \
	  tree=$(ECO_FAILS)/$$damage/source; \
	  for file in $(ECO_FILES_rtl); do mkdir -p $$tree/$$(dirname $$file) && cp $$file $$tree/$$file || exit 1; done; \
	  case $$damage in \
	    changed_line) $(eco_damage_changed_line) $(ECO_DAMAGED_FILE) > $$tree/$(ECO_DAMAGED_FILE);; \
	    context_line) $(eco_damage_context_line) $(ECO_DAMAGED_FILE) > $$tree/$(ECO_DAMAGED_FILE);; \
	    offset) $(eco_damage_offset) $(ECO_DAMAGED_FILE) > $$tree/$(ECO_DAMAGED_FILE);; \
	  esac; \
	  if cmp -s $(ECO_DAMAGED_FILE) $$tree/$(ECO_DAMAGED_FILE); then echo "FAIL $@: no damage made for $$damage"; exit 1; fi; \
	  log=$(ECO_FAILS)/$$damage/apply.log; \
	  if $(ECO_APPLY) eco/rtl.patch $(ECO_FAILS)/$$damage/out $$tree > $$log 2>&1; then \
	    cat $$log; echo "FAIL $@: the RTL patch applied to a copy damaged at its $$damage"; exit 1; fi; \
	  grep -q "^FAIL eco: eco/rtl.patch does not apply cleanly to $$tree: patch re" $$log \
	    && grep -Eq "Hunk #1 (FAILED at|succeeded at [0-9]+ \(offset)" $$log \
	    || { cat $$log; echo "FAIL $@: not the refusal expected for $$damage"; exit 1; }; \
	  if [ -n "$$(find $(ECO_FAILS)/$$damage/out -name '*.sv')" ]; then \
	    echo "FAIL $@: a refused patch left copies for $$damage"; exit 1; fi; \
	  echo "refused for a damaged $$damage: $$(grep -E '^  Hunk' $$log | head -n 1 | sed 's/^ *//')"; \
	done
	@echo "PASS $@: the RTL patch was refused on every damaged copy"

# release 1.2's matrix pipeline bench, a project check of release 1.2, reads the top register node's STATUS: on
# release 1.3 it runs its patched copy on release 1.3's description; its run that must fail stays release 1.2's, the
# committed bench on release 1.0's pipeline and register node
unit-matrix-pipeline: MATRIX_DESIGN = designs/demapper_cluster_1_3.json
unit-matrix-pipeline: MATRIX_BENCH = $(ECO_SOURCES)/tests/unit/matrix/matrix_pipeline_1_2_tb.sv
unit-matrix-pipeline: $(ECO_COPIES)

# the TAP's instruction description and BSDL fragment written from the patched TAP RTL, as the hand-off of release 1.3
# must be (the hand-off's and tap-bsdl's are written from rtl/top, version 1): a folder with the TAP's three files,
# the patched IDCODE register among them, and the description's IDCODE version and the fragment's version field read 2
ECO_TAP_RTL := $(BUILD)/eco_tap_rtl
ECO_TAP_DESCRIPTION := $(BUILD)/eco_tap_description
.PHONY: eco-tap-description

eco-tap-description: $(ECO_COPIES)
	@rm -rf $(ECO_TAP_RTL) && mkdir -p $(ECO_TAP_RTL) $(ECO_TAP_DESCRIPTION)
	@cp $(foreach file,tap_controller tap_idcode_register tap_bist_status_register,$(call eco_path,rtl/top/$(file).sv)) \
	  $(ECO_TAP_RTL)/
	@python3 flow/demapper_cluster/tap_instructions.py $(ECO_TAP_RTL) $(ECO_TAP_DESCRIPTION)/tap_instructions.txt \
	  --bsdl $(ECO_TAP_DESCRIPTION)/demapper_cluster.bsd
	@python3 scripts/check_bsdl.py $(ECO_TAP_DESCRIPTION)/demapper_cluster.bsd \
	  --instructions $(ECO_TAP_DESCRIPTION)/tap_instructions.txt
	@grep -q "^IDCODE: version 2 \[31:28\], part 0x5D31 " $(ECO_TAP_DESCRIPTION)/tap_instructions.txt \
	  && grep -qE '^  "0010" &  +-- version$$' $(ECO_TAP_DESCRIPTION)/demapper_cluster.bsd \
	  || { echo "FAIL $@: the descriptions do not read IDCODE version 2"; false; }
	@echo "PASS $@: $$(grep '^IDCODE:' $(ECO_TAP_DESCRIPTION)/tap_instructions.txt)"
