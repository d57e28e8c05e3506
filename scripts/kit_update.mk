BUILD_DIR ?= build

# KIT UPDATE
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR := $(BUILD_DIR)/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt dont_use.txt setRC.tcl rcx_patterns.rules)
KIT_UPDATE_SOURCES := scripts/kit_update.py $(KIT_DIR)/config.mk $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
  $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_*.lib*)))
KIT_UPDATE_DIGEST := $(KIT_UPDATE_DIR)/sources.sha256

kit-update: $(KIT_UPDATE_FILES)

# Every file of the installed kit is dated 1970, so a new kit shows only in
# its contents. The digest is rewritten only when a source's contents change.
$(KIT_UPDATE_DIGEST): FORCE
	@mkdir -p $(@D)
	@sha256sum $(KIT_UPDATE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_UPDATE_FILES) &: $(KIT_UPDATE_DIGEST)
	python3 scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE_DIR)

FORCE:

# KIT UPDATE CHECK
CHECK_KIT_UPDATE := python3 scripts/check_kit_update.py --kit $(KIT_DIR)

check-kit-update: $(KIT_UPDATE_FILES)
	$(CHECK_KIT_UPDATE) --generated $(KIT_UPDATE_DIR)

.PHONY: kit-update check-kit-update FORCE
