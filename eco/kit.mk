BUILD_DIR ?= build
OPENROAD ?= openroad -exit -no_init

# KIT TRIAL
# A trial ECO on the updated kit from any routed database: extraction with
# the updated rules, swaps of the banned cells, their check, repair and the
# count against the budget.
START_DB ?= $(BUILD_DIR)/7_route/7_route.odb
KIT_TRIAL_DIR := $(BUILD_DIR)/kit_trial
KIT_SPEF := $(KIT_TRIAL_DIR)/kit_extract.spef
KIT_SWAPS := $(KIT_TRIAL_DIR)/swaps.txt
KIT_SS_LIBS = $(wildcard $(BUILD_DIR)/lib/asap7sc7p5t_*_SS_nldm_*.lib)
KIT_ENV = BUILD_DIR=$(BUILD_DIR) START_DB=$(START_DB) KIT_TRIAL_DIR=$(KIT_TRIAL_DIR) \
  KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) KIT_SPEF=$(KIT_SPEF)

# kit_step name, command: logs to the trial folder and adds the step's
# wall-clock time to runtime.txt there.
define kit_step
	@mkdir -p $(KIT_TRIAL_DIR)
	@start=$$(date +%s); \
	if ! $(2) > $(KIT_TRIAL_DIR)/$(1).log 2>&1; then \
	  tail -n 30 $(KIT_TRIAL_DIR)/$(1).log; echo "$(1) failed, see $(KIT_TRIAL_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(KIT_TRIAL_DIR)/runtime.txt
endef


$(KIT_SPEF): $(START_DB) eco/kit_extract.tcl $(KIT_UPDATE_FILES)
	@rm -f $(KIT_TRIAL_DIR)/runtime.txt
	$(call kit_step,kit_extract,$(KIT_ENV) KIT_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules $(OPENROAD) eco/kit_extract.tcl)

$(KIT_TRIAL_DIR)/kit_swap.odb $(KIT_SWAPS) &: $(KIT_SPEF) eco/kit_swap.tcl eco/kit.tcl flow/legalize.tcl flow/slack.tcl \
    $(FLOW_SETTINGS) | kit-libs
	$(call kit_step,kit_swap,$(KIT_ENV) $(OPENROAD) eco/kit_swap.tcl)

$(KIT_TRIAL_DIR)/check_swaps.log: $(KIT_SWAPS) eco/check_swaps.py scripts/kit_update.py | kit-libs
	$(call kit_step,check_swaps,python3 eco/check_swaps.py --swaps $(KIT_SWAPS) --liberty $(KIT_SS_LIBS))

$(KIT_TRIAL_DIR)/kit_repair.odb: $(KIT_TRIAL_DIR)/kit_swap.odb $(KIT_TRIAL_DIR)/check_swaps.log eco/kit_repair.tcl eco/kit.tcl \
    flow/legalize.tcl flow/slack.tcl $(FLOW_SETTINGS)
	$(call kit_step,kit_repair,$(KIT_ENV) $(OPENROAD) eco/kit_repair.tcl)

# The count runs every time, and its log stays when it fails.
kit-trial: $(KIT_TRIAL_DIR)/kit_repair.odb
	$(call kit_step,count_changes,$(OPENROAD) -python eco/count_changes.py --start $(START_DB) \
	  --eco $(KIT_TRIAL_DIR)/kit_repair.odb --banned $(KIT_UPDATE_DIR)/banned_cells.txt --swaps $(KIT_SWAPS))
	@cat $(KIT_TRIAL_DIR)/count_changes.log

check-swaps: $(KIT_TRIAL_DIR)/check_swaps.log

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

.PHONY: kit-trial check-swaps test-check-swaps test-count-changes
