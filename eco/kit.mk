BUILD_DIR ?= build
OPENROAD ?= openroad -exit -no_init

# Kit Liberty at SS, which the swap check proves each swap form from.
KIT_SS_LIBS = $(wildcard $(BUILD_DIR)/lib/asap7sc7p5t_*_SS_nldm_*.lib)

# BAD CASES
# Each bad case must fail, and with every failure it was written for.
SWAPS_CASE := tests/cases/eco_swaps
COUNT_CASE := tests/cases/eco_count

test-check-swaps: | kit-libs
	@mkdir -p $(BUILD_DIR)/tests
	@if python3 eco/check_swaps.py --swaps $(SWAPS_CASE)/bad_swaps.txt --liberty $(KIT_SS_LIBS) \
	    > $(BUILD_DIR)/tests/check_swaps.log 2>&1; then \
	  echo "check_swaps passed bad swaps"; exit 1; \
	fi
	@test -s $(SWAPS_CASE)/expected.txt
	@grep -F -x -f $(SWAPS_CASE)/expected.txt $(BUILD_DIR)/tests/check_swaps.log | diff - $(SWAPS_CASE)/expected.txt
	@echo "check_swaps fails the bad swaps as expected"

test-count-changes: $(KIT_UPDATE_FILES)
	@mkdir -p $(BUILD_DIR)/tests
	@rm -f $(BUILD_DIR)/tests/count_changes.log
	@for run in \
	    "--start $(COUNT_CASE)/start.def --eco $(COUNT_CASE)/eco.def --swaps $(COUNT_CASE)/swaps.txt" \
	    "--start $(COUNT_CASE)/start.def --eco $(COUNT_CASE)/missing.odb --swaps $(COUNT_CASE)/missing.txt"; do \
	  if $(OPENROAD) -python eco/count_changes.py $$run --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	      >> $(BUILD_DIR)/tests/count_changes.log 2>&1; then \
	    echo "count_changes passed a bad case: $$run"; exit 1; \
	  fi; \
	done
	@test -s $(COUNT_CASE)/expected.txt
	@grep -F -x -f $(COUNT_CASE)/expected.txt $(BUILD_DIR)/tests/count_changes.log | diff - $(COUNT_CASE)/expected.txt
	@echo "count_changes fails the bad cases as expected"

.PHONY: test-check-swaps test-count-changes
