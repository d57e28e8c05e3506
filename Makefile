SHELL := /bin/bash
CONFIG := signoff/boninite_scb.toml
ECO_CONFIG := signoff/boninite_scb_eco.toml
THREADS ?= 8
export THREADS

.PHONY: all test bench model ci early signoff own-checks clean

all: place

# TESTS
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

bench:
	scripts/run_bench.sh

model:
	$(MAKE) -C model

# FLOW
include flow/Makefile.inc
include scripts/scan.mk
include scripts/checks.mk
include scripts/kit_update.mk
include eco/kit.mk
include flow/views.mk
include eco/eco.mk

# The ECO level's corners read the updated kit's extraction rules.
early: build/4_place/4_place.odb $(KIT_UPDATE_FILES)
	signoff run $(CONFIG) --early build/4_place/4_place.odb
	signoff run $(ECO_CONFIG) --early build/4_place/4_place.odb

# The scan and layout checks' failing cases run on the placed design, since CI
# stops before the clock tree.
ci: test place early check-floorplan test-check-floorplan scan test-check-layout test-four-state \
    check-kit-update test-check-kit-update test-check-swaps test-count-changes test-reports test-eco-checks
	$(MAKE) scan-shift test-scan-shift SCAN_NETLIST=$(BUILD_DIR)/5_scan/5_scan.v

# SIGN-OFF
# Both levels, the kit-update ECO included, and the project's own checks run,
# and the target fails at the end if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
signoff: final views eco-kit bench
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for target in scan-shift four-state check-slvt check-utilization check-banned check-clocks-ss \
	    check-clocks-ff check-bench-bounds; do \
	  $(MAKE) $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
