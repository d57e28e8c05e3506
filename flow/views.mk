# HAND-OFF VIEWS
# keep-views copies the small views into the source tree (views/LEVEL), where
# sign-off compares them with the ones built here.
VIEWS_DIR := $(BUILD_DIR)/views
REPORTS_DIR := $(BUILD_DIR)/reports
VIEW_DESIGN := boninite_scb
VIEW_MODES := func shift
VIEW_THREADS ?= 3
VIEW_ENV = BUILD_DIR=$(BUILD_DIR) VIEW_THREADS=$(VIEW_THREADS)
BANNED_CELLS := $(KIT_UPDATE_DIR)/banned_cells.txt

# The SDC of each mode is written at SS, where the specification derives the
# port budgets, so its reference registers are those nearest the mean
# arrival there.
SDC_CORNER := SS

# SEQUENTIAL LIBERTY
# The view and report sessions read the flop and clock-gate copies of the
# flow (ICG_LIBS in flow/Makefile.inc), in which the gates' clock arcs carry
# no when condition, so shift mode times the gated registers.
VIEW_SEQ_DIR := $(BUILD_DIR)/lib/icg
VIEW_ENV += VIEW_SEQ_DIR=$(VIEW_SEQ_DIR)

view-libs: $(ICG_LIBS) kit-libs

# The signed-off database is the main flow's final stage unless named.
SIGNED_DIR ?= $(FINAL_DIR)
SIGNED_NAME ?= 8_final

# A timing report's stem is MODE_CORNER.
stem_mode = $(word 1,$(subst _, ,$*))
stem_corner = $(word 2,$(subst _, ,$*))

# session log, command: the session's log goes beside its target.
define view_session
	@mkdir -p $(@D)
	@if ! $(2) > $(1) 2>&1; then tail -n 30 $(1); echo "failed, see $(1)"; exit 1; fi
endef

# hand_off_views level, database folder, database name
define hand_off_views
$(1)_views := $(VIEWS_DIR)/$(1)
$(1)_reports := $(REPORTS_DIR)/$(1)
$(1)_db := $(2)/$(3).odb
IR_OUT_$(1) ?= $(BUILD_DIR)/signoff/$(1)

$(1)_kept := $(VIEW_DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DESIGN)_$(mode).sdc)
VIEW_FILES += $$(addprefix $$($(1)_views)/,$$($(1)_kept) $(VIEW_DESIGN).gds $(VIEW_DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DESIGN)_$(corner).spef))
REPORT_FILES += $$(addprefix $$($(1)_reports)/,timing_summary.rpt cells.rpt ir.rpt pins.rpt)

# COPIES
# The LEF, netlist and SPEF come out of the database's own session.
$$($(1)_views)/$(VIEW_DESIGN).gds: $(2)/$(3).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_views)/$(VIEW_DESIGN).lef: $$($(1)_db)
	@mkdir -p $$(@D)
	cp $(2)/$(3).lef $$@

$$($(1)_views)/$(VIEW_DESIGN).v: $$($(1)_db)
	@mkdir -p $$(@D)
	cp $(2)/$(3).v $$@

$$($(1)_views)/$(VIEW_DESIGN)_%.spef: $$($(1)_db)
	@mkdir -p $$(@D)
	cp $(2)/$(3)_$$*.spef $$@

# LIBERTY AND SDC
# One session for each corner's Liberty and for each mode's SDC.
$$($(1)_views)/$(VIEW_DESIGN)_%.lib: $$($(1)_db) flow/views.tcl $(STAGE_SDC) $(FLOW_SETTINGS) | view-libs
	$$(call view_session,$$(@:.lib=.log),$(VIEW_ENV) VIEW_CORNER=$$* VIEW_DB=$$($(1)_db) \
	  VIEW_SPEF=$(2)/$(3)_$$*.spef VIEW_LIB=$$@ $(OPENROAD) flow/views.tcl)

$$($(1)_views)/$(VIEW_DESIGN)_%.sdc: $$($(1)_db) flow/views.tcl sdc/%.sdc sdc/ports.tcl $(FLOW_SETTINGS) | view-libs
	$$(call view_session,$$(@:.sdc=_sdc.log),$(VIEW_ENV) VIEW_CORNER=$(SDC_CORNER) VIEW_MODE=$$* VIEW_SDC=$$@ \
	  VIEW_DB=$$($(1)_db) VIEW_SPEF=$(2)/$(3)_$(SDC_CORNER).spef $(OPENROAD) flow/views.tcl)

# REPORTS
# Timing in one session for each mode and corner, on the database's own SPEF.
$$($(1)_reports)/timing_%.rpt: $$($(1)_db) flow/reports.tcl sdc/func.sdc sdc/shift.sdc sdc/ports.tcl \
    $(FLOW_SETTINGS) | view-libs
	$$(call view_session,$$(@:.rpt=.log),$(VIEW_ENV) REPORT_MODE=$$(stem_mode) REPORT_CORNER=$$(stem_corner) \
	  REPORT_DB=$$($(1)_db) REPORT_SPEF=$(2)/$(3)_$$(stem_corner).spef REPORT_DIR=$$(@D) $(OPENROAD) flow/reports.tcl)
	@test -s $$@

$$($(1)_reports)/timing_summary.rpt: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
    $$($(1)_reports)/timing_$(mode)_$(corner).rpt))
	awk 'FNR > 1 || NR == 1' $$^ > $$@
	@cat $$@

$$($(1)_reports)/cells.rpt: $$($(1)_db) $(BANNED_CELLS) scripts/reports.py scripts/check_layout.py
	@mkdir -p $$(@D)
	$(OPENROAD) -python scripts/reports.py --out $$@ cells --database $$($(1)_db) --banned $(BANNED_CELLS)

# The IR figures are sign-off's own, read from its folder, which must have
# judged this database.
$$($(1)_reports)/ir.rpt: $$($(1)_db) $$(wildcard $$(IR_OUT_$(1))/report.json) scripts/reports.py
	@mkdir -p $$(@D)
	python3 scripts/reports.py --out $$@ ir --signoff-out $$(IR_OUT_$(1)) --database $$($(1)_db)

$$($(1)_reports)/pins.rpt: $$($(1)_views)/$(VIEW_DESIGN).lef scripts/reports.py
	@mkdir -p $$(@D)
	python3 scripts/reports.py --out $$@ pins --lef $$<

# KEPT VIEWS
keep-views-$(1): $$(addprefix $$($(1)_views)/,$$($(1)_kept))
	@mkdir -p views/$(1)
	cp $$^ views/$(1)/

KEEP_TARGETS += keep-views-$(1)
.PHONY: keep-views-$(1)
endef

# LEVELS
# A level's line must come before the targets below, which take its files.
$(eval $(call hand_off_views,boninite_scb,$(SIGNED_DIR),$(SIGNED_NAME)))

# BAD CASES
# Every case must fail, and the log must hold every failure it was written for.
REPORTS_CASE := tests/cases/reports
REPORTS_CASE_LOG := $(BUILD_DIR)/tests/reports.log

test-reports:
	@mkdir -p $(BUILD_DIR)/tests
	@rm -f $(REPORTS_CASE_LOG)
	@for run in \
	    "cells --database $(REPORTS_CASE)/missing.odb --banned $(REPORTS_CASE)/bad_banned.txt" \
	    "ir --signoff-out $(REPORTS_CASE)/no_ir" \
	    "ir --signoff-out $(REPORTS_CASE)/cut_log --database $(REPORTS_CASE)/cut_log/database.odb" \
	    "ir --signoff-out $(REPORTS_CASE)/other_database --database $(REPORTS_CASE)/other_database/database.odb" \
	    "ir --signoff-out $(REPORTS_CASE)/missing" \
	    "pins --lef $(REPORTS_CASE)/no_size.lef"; do \
	  if $(OPENROAD) -python scripts/reports.py --out $(BUILD_DIR)/tests/reports.rpt $$run >> $(REPORTS_CASE_LOG) 2>&1; then \
	    echo "reports.py passed a bad case: $$run"; exit 1; \
	  fi; \
	done
	@test -s $(REPORTS_CASE)/expected.txt
	@grep -F -x -f $(REPORTS_CASE)/expected.txt $(REPORTS_CASE_LOG) | diff - $(REPORTS_CASE)/expected.txt
	@echo "the hand-off reports fail the bad cases as expected"

views: $(VIEW_FILES)
reports: $(REPORT_FILES)
keep-views: $(KEEP_TARGETS)

.PHONY: views reports keep-views test-reports view-libs
