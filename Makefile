SHELL := /bin/bash
.DEFAULT_GOAL := all

# checks of continuous integration; each level's include adds its own
CI_CHECKS :=

include tools/tools.mk
include flow/common/asap7.mk
include flow/demapper_partition/partition.mk
-include flow/demapper_cluster/cluster.mk

.PHONY: all ci signoff FORCE
all: partition $(if $(CLUSTER),cluster)

# each level to GDS and through the sign-off command, outside continuous integration
signoff: partition-signoff $(if $(CLUSTER),cluster-signoff)

.DELETE_ON_ERROR:

FORCE:

# every check runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "PASS $$check"; \
	  else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
