# the revised netlist of each level differs from the revision's start by exactly the level's committed connection
# list: the same instances, masters, ports and assigns, and no pin connection changed but the listed ones
# (specification, section Metal revision (release 1.3)); the including file may set the netlists and lists
CONNECTION_CHECK := flow/release_1_3/connection_check.py
CONNECTION_START_PARTITION ?= $(BUILD)/demapper_partition/start.v
CONNECTION_REVISED_PARTITION ?= $(BUILD)/demapper_partition/final.v
CONNECTION_LIST_PARTITION ?= eco/demapper_partition_connections.tsv
CONNECTION_START_CLUSTER ?= $(BUILD)/demapper_cluster/start.v
CONNECTION_REVISED_CLUSTER ?= $(BUILD)/demapper_cluster/final.v
CONNECTION_LIST_CLUSTER ?= eco/demapper_cluster_connections.tsv
CONNECTION_REPORTS = $(BUILD)/connection_list
CONNECTION_FAILS = $(BUILD)/connection_list_fails

PROJECT_CHECKS += connection-list connection-list-fails
.PHONY: connection-list connection-list-fails connection-list-partition connection-list-cluster \
  connection-list-fails-partition connection-list-fails-cluster

connection-list: connection-list-partition connection-list-cluster
connection-list-fails: connection-list-fails-partition connection-list-fails-cluster

# $(1) level, $(2) start netlist, $(3) revised netlist, $(4) list: the check, with each line's verdict in a report
define connection_list
	@mkdir -p $(CONNECTION_REPORTS)
	@python3 $(CONNECTION_CHECK) $(2) $(3) $(4) --report $(CONNECTION_REPORTS)/$(1).tsv
endef

# the same check on a copy of the list without its last connection line, which must fail on that connection
define connection_list_fails
	@rm -rf $(CONNECTION_FAILS)/$(1) && mkdir -p $(CONNECTION_FAILS)/$(1)
	@if [ ! -f $(4) ]; then echo "FAIL no connection list $(4)"; exit 1; fi; \
	last=$$(awk '!/^#/ { if (header) last = NR; header = 1 } END { print last + 0 }' $(4)); \
	if [ "$$last" -eq 0 ]; then echo "$(4) has no connection line to drop"; exit 1; fi; \
	awk -v last=$$last 'NR != last' $(4) > $(CONNECTION_FAILS)/$(1)/connections.tsv; \
	IFS=$$'\t' read -r group instance pin old new < <(sed -n "$${last}p" $(4)); \
	if python3 $(CONNECTION_CHECK) $(2) $(3) $(CONNECTION_FAILS)/$(1)/connections.tsv \
	  > $(CONNECTION_FAILS)/$(1)/check.log; then echo "the connection check passed $(1)'s list without its line $$last"; \
	  false; \
	else grep -F -x "FAIL $$instance pin $$pin moves from $$old to $$new but is not listed" \
	  $(CONNECTION_FAILS)/$(1)/check.log || { echo "the check of $(1)'s damaged list did not name line $$last:"; \
	  cat $(CONNECTION_FAILS)/$(1)/check.log; false; }; fi
endef

connection-list-partition:
	$(call connection_list,demapper_partition,$(CONNECTION_START_PARTITION),$(CONNECTION_REVISED_PARTITION),$(CONNECTION_LIST_PARTITION))

connection-list-cluster:
	$(call connection_list,demapper_cluster,$(CONNECTION_START_CLUSTER),$(CONNECTION_REVISED_CLUSTER),$(CONNECTION_LIST_CLUSTER))

connection-list-fails-partition:
	$(call connection_list_fails,demapper_partition,$(CONNECTION_START_PARTITION),$(CONNECTION_REVISED_PARTITION),$(CONNECTION_LIST_PARTITION))

connection-list-fails-cluster:
	$(call connection_list_fails,demapper_cluster,$(CONNECTION_START_CLUSTER),$(CONNECTION_REVISED_CLUSTER),$(CONNECTION_LIST_CLUSTER))
