# the partition that the top reads is release 1.1's signed-off block: every file of it equals release 1.1's by hash
PARTITION_IDENTITY := flow/release_1_2/partition_identity.py
PARTITION_HASHES := flow/release_1_2/partition_1_1_hashes.tsv

PROJECT_CHECKS += partition-identity partition-identity-fails
.PHONY: partition-identity partition-identity-fails

partition-identity:
	@python3 $(PARTITION_IDENTITY) $(PARTITION_HASHES) $(PARTITION_DIR) $(CLUSTER_VIEWS)

# the same comparison on a copy of the views with one line of the fast view changed, which must fail
partition-identity-fails:
	@rm -rf $(BUILD)/partition_identity_fails && mkdir -p $(BUILD)/partition_identity_fails
	@cp $(CLUSTER_VIEWS)/demapper_partition* $(BUILD)/partition_identity_fails/
	@sed -i '0,/^ *library/s/library *(\([^)]*\))/library (\1_changed)/' $(BUILD)/partition_identity_fails/demapper_partition_FF.lib
	@if python3 $(PARTITION_IDENTITY) $(PARTITION_HASHES) $(PARTITION_DIR) $(BUILD)/partition_identity_fails \
	  > $(BUILD)/partition_identity_fails/check.log; then echo "the identity check passed a changed view"; false; \
	else grep -E "^FAIL demapper_partition_FF.lib: " $(BUILD)/partition_identity_fails/check.log; fi
