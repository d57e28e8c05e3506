BUILD_DIR ?= build

# KIT UPDATE
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR := $(BUILD_DIR)/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt dont_use.txt setRC.tcl rcx_patterns.rules)
KIT_UPDATE_SOURCES := scripts/kit_update.py $(KIT_DIR)/config.mk $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
  $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_*.lib*)))
kit-update: $(KIT_UPDATE_FILES)

# Every file of the installed kit is dated 1970, so a new kit shows only in
# its contents, which the stage's key follows.
$(call stage_key,kit_update,kit_update,$(KIT_UPDATE_SOURCES))

$(KIT_UPDATE_FILES) &: $(KEY_DIR)/kit_update.key
	python3 scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE_DIR)
	@$(call keep_key,kit_update,kit_update)

# KIT UPDATE CHECK
CHECK_KIT_UPDATE := python3 scripts/check_kit_update.py --kit $(KIT_DIR)
KIT_CASE := tests/cases/kit_update
KIT_CASE_DIR := $(BUILD_DIR)/tests/kit_update
KIT_CASE_LOG := $(BUILD_DIR)/tests/kit_update.log

check-kit-update: $(KIT_UPDATE_FILES)
	$(CHECK_KIT_UPDATE) --generated $(KIT_UPDATE_DIR)

# The edited copy and an empty folder must both fail, and with every failure
# the edits were written for.
test-check-kit-update: $(KIT_UPDATE_FILES)
	@rm -rf $(KIT_CASE_DIR) $(KIT_CASE_LOG)
	@mkdir -p $(KIT_CASE_DIR)/edited $(KIT_CASE_DIR)/empty
	@awk -f $(KIT_CASE)/rules.awk $(KIT_UPDATE_DIR)/rcx_patterns.rules > $(KIT_CASE_DIR)/edited/rcx_patterns.rules
	@awk -f $(KIT_CASE)/set_rc.awk $(KIT_UPDATE_DIR)/setRC.tcl > $(KIT_CASE_DIR)/edited/setRC.tcl
	@sed -f $(KIT_CASE)/banned_cells.sed $(KIT_UPDATE_DIR)/banned_cells.txt > $(KIT_CASE_DIR)/edited/banned_cells.txt
	@sed -f $(KIT_CASE)/dont_use.sed $(KIT_UPDATE_DIR)/dont_use.txt > $(KIT_CASE_DIR)/edited/dont_use.txt
	@for folder in edited empty; do \
	  if $(CHECK_KIT_UPDATE) --generated $(KIT_CASE_DIR)/$$folder >> $(KIT_CASE_LOG) 2>&1; then \
	    echo "check_kit_update passed the $$folder kit update"; exit 1; \
	  fi; \
	done
	@test -s $(KIT_CASE)/expected.txt
	@grep -F -x -f $(KIT_CASE)/expected.txt $(KIT_CASE_LOG) | diff - $(KIT_CASE)/expected.txt
	@echo "check_kit_update fails the bad kit updates as expected"

.PHONY: kit-update check-kit-update test-check-kit-update
