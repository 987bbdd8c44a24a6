COVERAGE_DIR := $(BUILD)/coverage

.PHONY: coverage coverage-partition coverage-cluster

# four threads for each level's build and runs, whatever the command line says
coverage-partition coverage-cluster: override THREADS = 4

coverage: coverage-partition coverage-cluster

# lines and branches over every bench run, the partition through its first instance in the cluster
coverage-partition:
	signoff run -j $(THREADS) -v $(PARTITION_SIGNOFF) $(PARTITION_SIGNOFF_VARS) --only coverage --out $(COVERAGE_DIR)/$(PARTITION)

coverage-cluster:
	signoff run -j $(THREADS) -v $(CLUSTER_SIGNOFF) $(CLUSTER_SIGNOFF_VARS) --only coverage --out $(COVERAGE_DIR)/$(CLUSTER)
