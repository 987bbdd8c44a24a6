SHELL := /bin/bash
.DEFAULT_GOAL := all

# the project's own checks that make signoff runs after the command; each include adds its own
PROJECT_CHECKS :=

# the release that make builds: 1.4, release 1.2's partition and top laid out anew with the control ring's reset
# behaviour mended; its settings come first, so that they take the place of release 1.0's defaults in the includes
# below, and releases 1.0 to 1.3 build at the commits that the README gives
RELEASE ?= 1.4
BUILD := build
RELEASE_SUFFIX :=
RELEASES := 1.4
ifeq ($(filter $(RELEASE),$(RELEASES)),)
$(error RELEASE is one of $(RELEASES), not $(RELEASE))
endif
include flow/release_$(subst .,_,$(RELEASE)).mk

include tools/tools.mk
include flow/common/asap7.mk
include flow/demapper_partition/partition.mk
-include flow/demapper_cluster/cluster.mk
-include scripts/simulation.mk
-include scripts/layout.mk
-include scripts/power.mk
-include scripts/coverage.mk
-include scripts/handoff.mk

.PHONY: all ci signoff FORCE
all: partition $(if $(CLUSTER),cluster)

# each level to GDS and through the sign-off command, then the project's own checks, outside continuous integration;
# every step runs, and the last line counts the failures; SIGNOFF_ARGS=--record also writes each level's figures to
# runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	@failed=0; \
	for step in partition-signoff $(if $(CLUSTER),cluster-signoff) $(PROJECT_CHECKS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

.DELETE_ON_ERROR:

FORCE:

# the checks of continuous integration, each entry RELEASE:TARGET, stand in a list of their own; every check runs,
# and the last line counts them
include flow/ci_runs.mk
ci:
	@passed=0; failed=0; \
	for run in $(CI_RUNS); do \
	  release=$${run%%:*}; check=$${run#*:}; \
	  echo "== $$check, release $$release"; \
	  if $(MAKE) --no-print-directory RELEASE=$$release $$check; then passed=$$((passed + 1)); echo "PASS $$check"; \
	  else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the top's sources and bench alone
.PHONY: cluster-bench
cluster-bench:
	signoff run -j $(THREADS) $(CLUSTER_SIGNOFF) $(CLUSTER_SIGNOFF_VARS) --only lock,design,bench
