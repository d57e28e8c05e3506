BUILD_DIR ?= build
OPENROAD ?= openroad -exit -no_init

# LAYOUT CHECKS
CHECK_LAYOUT := $(OPENROAD) -python scripts/check_layout.py
LAYOUT_DB ?= $(BUILD_DIR)/8_final/8_final.odb
LAYOUT_STAGE ?= final
SPEF_SS ?= $(BUILD_DIR)/8_final/8_final_SS.spef
SPEF_FF ?= $(BUILD_DIR)/8_final/8_final_FF.spef

check-slvt:
	$(CHECK_LAYOUT) slvt --database $(LAYOUT_DB)

check-utilization:
	$(CHECK_LAYOUT) utilization --database $(BUILD_DIR)/2_floorplan/2_floorplan.odb --stage floorplan
	$(CHECK_LAYOUT) utilization --database $(LAYOUT_DB) --stage $(LAYOUT_STAGE)

# Exposure to the kit update is a report on the original kit's database.
check-banned:
	$(CHECK_LAYOUT) banned --database $(LAYOUT_DB)

check-clocks-ss: | kit-libs
	$(CHECK_LAYOUT) clocks --database $(LAYOUT_DB) --spef $(SPEF_SS) --corner SS

check-clocks-ff: | kit-libs
	$(CHECK_LAYOUT) clocks --database $(LAYOUT_DB) --spef $(SPEF_FF) --corner FF

# BENCH BOUNDS
# The sign-off bench may not reach inside the design, so a harness around it watches the unit
# boundaries. Every run is judged by the check, which runs even when a run has failed.
BOUNDS_DIR ?= $(BUILD_DIR)/bounds_harness
BOUNDS_THREADS ?= 4
BOUNDS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BOUNDS_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BOUNDS_SOURCES = $(BOUNDS_RTL) $(wildcard rtl/macros/*.v) $(BOUNDS_TB) scripts/bound_monitor.sv scripts/bounds_harness.sv

check-bench-bounds:
	@mkdir -p $(BOUNDS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -j $(BOUNDS_THREADS) --output-groups $(BOUNDS_THREADS) --output-split-cfuncs 1000 \
	  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module bounds_harness -Mdir $(BOUNDS_DIR)/obj \
	  $(BOUNDS_SOURCES) > $(BOUNDS_DIR)/build.log 2>&1 || { tail -20 $(BOUNDS_DIR)/build.log; exit 1; }
	@rm -f $(BOUNDS_DIR)/test=*.log
	@status=0; \
	for run in workload lone; do \
	  timeout 120 $(BOUNDS_DIR)/obj/Vbounds_harness +test=$$run +period_ns=1.111 > "$(BOUNDS_DIR)/test=$$run.log" 2>&1 \
	    || { echo "test=$$run exited with status $$?"; status=1; }; \
	done; \
	python3 scripts/check_bench.py --bench-dir $(BOUNDS_DIR) || status=1; \
	exit $$status

# A RELEASE refused once must take the lone figure over its bound.
BOUNDS_CASE := tests/cases/check_bench_bounds
BOUNDS_CASE_DIR := $(BUILD_DIR)/tests/bench_bounds

test-check-bench-bounds:
	@mkdir -p $(BOUNDS_CASE_DIR)
	@cp rtl/scb_crossbar.sv $(BOUNDS_CASE_DIR)/scb_crossbar.sv
	@patch -s -r - $(BOUNDS_CASE_DIR)/scb_crossbar.sv $(BOUNDS_CASE)/late_release.patch
	@if $(MAKE) --no-print-directory check-bench-bounds BOUNDS_DIR=$(BOUNDS_CASE_DIR) \
	    BOUNDS_RTL="$(patsubst rtl/scb_crossbar.sv,$(BOUNDS_CASE_DIR)/scb_crossbar.sv,$(BOUNDS_RTL))" \
	    > $(BUILD_DIR)/tests/bench_bounds.log 2>&1; then \
	  echo "check_bench passed a late RELEASE grant"; exit 1; \
	fi
	@test -s $(BOUNDS_CASE)/expected.txt
	@while read -r line; do \
	  grep -q -E -x -e "$$line" $(BUILD_DIR)/tests/bench_bounds.log || { echo "missing: $$line"; exit 1; }; \
	done < $(BOUNDS_CASE)/expected.txt
	@echo "check_bench fails the late RELEASE grant as expected"

check-layout: check-slvt check-utilization check-banned check-clocks-ss check-clocks-ff check-bench-bounds

# BAD CASES
# Every run must fail, and the log must hold every failure it was written for.
LAYOUT_CASE := tests/cases/check_layout
LAYOUT_CASE_LOG := $(BUILD_DIR)/tests/check_layout.log

test-check-layout: test-check-bench-bounds | kit-libs
	@mkdir -p $(BUILD_DIR)/tests
	@rm -f $(LAYOUT_CASE_LOG)
	@for run in \
	    "slvt --database $(LAYOUT_CASE)/bad_layout.def" \
	    "utilization --database $(LAYOUT_CASE)/bad_layout.def --stage floorplan" \
	    "banned --database $(LAYOUT_CASE)/bad_layout.def --max 0" \
	    "banned --database $(LAYOUT_CASE)/missing.odb" \
	    "clocks --database $(LAYOUT_CASE)/bad_layout.def --spef $(LAYOUT_CASE)/bad_layout.spef \
	      --sdc $(LAYOUT_CASE)/bad_clock.sdc --corner SS" \
	    "clocks --database $(LAYOUT_CASE)/bad_tree.def --spef $(LAYOUT_CASE)/bad_tree.spef \
	      --sdc $(LAYOUT_CASE)/bad_tree.sdc --corner SS"; do \
	  if $(CHECK_LAYOUT) $$run >> $(LAYOUT_CASE_LOG) 2>&1; then \
	    echo "check_layout passed a bad case: $$run"; exit 1; \
	  fi; \
	done
	@if python3 scripts/check_bench.py --bench-dir $(LAYOUT_CASE)/bench >> $(LAYOUT_CASE_LOG) 2>&1; then \
	  echo "check_bench passed bad testbench logs"; exit 1; \
	fi
	@test -s $(LAYOUT_CASE)/expected.txt
	@grep -F -x -f $(LAYOUT_CASE)/expected.txt $(LAYOUT_CASE_LOG) | diff - $(LAYOUT_CASE)/expected.txt
	@echo "the layout checks fail the bad cases as expected"

.PHONY: check-slvt check-utilization check-banned check-clocks-ss check-clocks-ff check-bench-bounds check-layout \
  test-check-layout test-check-bench-bounds
