# KIT-UPDATE ECO
# The signed-off database closed again on the updated kit, under
# $(BUILD_DIR)/eco. Each step is keyed on content like the flow's stages. A
# start other than the final stage's database is keyed by its own content.
ECO_START_DB ?= $(FINAL_DIR)/8_final.odb
ECO_DIR := $(BUILD_DIR)/eco
ECO_START_KEY := $(if $(filter $(FINAL_DIR)/8_final.odb,$(ECO_START_DB)),$(KEY_DIR)/8_final.key,$(ECO_START_DB))
ECO_SWAPS := $(ECO_DIR)/2_swap/swaps.txt
ECO_FINAL := $(ECO_DIR)/5_final/eco_final
ECO_ENV = ECO_START_DB=$(ECO_START_DB) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR)
ECO_SS_LIBS = $(wildcard $(BUILD_DIR)/lib/asap7sc7p5t_*_SS_nldm_*.lib)

# The routing step waits for a lock file, so that runs sharing a machine can
# keep their detailed routing apart (ROUTE_LOCK=FILE names a shared one). A
# make run that already holds that lock sets ROUTE_LOCK empty, since a second
# flock on the same file would wait for ever.
ROUTE_LOCK ?= $(BUILD_DIR)/route.lock

$(call stage_key,eco_extract,eco/1_extract,$(ECO_START_KEY) $(KEY_DIR)/kit_update.key eco/eco_extract.tcl \
  $(FLOW_SETTINGS))
$(call stage_key,eco_swap,eco/2_swap,$(KEY_DIR)/eco_extract.key eco/eco_swap.tcl eco/kit.tcl flow/legalize.tcl \
  flow/slack.tcl $(STAGE_SDC) $(FLOW_SETTINGS))
$(call stage_key,eco_check_swaps,eco/2_swap,$(KEY_DIR)/eco_swap.key eco/check_swaps.py scripts/kit_update.py)
$(call stage_key,eco_repair,eco/3_repair,$(KEY_DIR)/eco_check_swaps.key eco/eco_repair.tcl eco/kit.tcl \
  flow/legalize.tcl flow/slack.tcl $(STAGE_SDC) $(FLOW_SETTINGS))
$(call stage_key,eco_pin_ends,eco/4_route,$(KEY_DIR)/eco_repair.key eco/pin_ends.py)
$(call stage_key,eco_route,eco/4_route,$(KEY_DIR)/eco_pin_ends.key flow/route_changed.tcl flow/slack.tcl $(STAGE_SDC) \
  $(FLOW_SETTINGS))
$(call stage_key,eco_final,eco/5_final,$(KEY_DIR)/eco_route.key eco/eco_final.tcl flow/slack.tcl $(STAGE_SDC) \
  $(FLOW_SETTINGS))
$(foreach corner,$(VIEW_CORNERS),$(call stage_key,eco_views_$(corner),eco/5_final,$(KEY_DIR)/eco_final.key \
  flow/views.tcl $(STAGE_SDC) $(FLOW_SETTINGS)))
$(call stage_key,eco_stream,eco/5_final,$(KEY_DIR)/eco_final.key flow/stream.py)

# eco_stage folder, key, command: logs to the step's folder and keeps its
# wall-clock time there.
define eco_stage
	@mkdir -p $(ECO_DIR)/$(1)
	@start=$$(date +%s); \
	if ! $(3) > $(ECO_DIR)/$(1)/$(2).log 2>&1; then \
	  tail -n 30 $(ECO_DIR)/$(1)/$(2).log; echo "$(2) failed, see $(ECO_DIR)/$(1)/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/$(1)/$(2)_runtime.txt
	@$(call keep_key,$(2),eco/$(1))
endef

# STEPS
eco-kit: $(ECO_FINAL).odb $(ECO_FINAL).gds $(foreach corner,$(VIEW_CORNERS),$(ECO_FINAL)_$(corner).lib)

$(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/1_extract/eco_extract_$(corner).spef) &: $(KEY_DIR)/eco_extract.key \
    | $(ECO_START_DB) $(KIT_UPDATE_FILES) kit-libs
	$(call eco_stage,1_extract,eco_extract,$(ECO_ENV) $(OPENROAD) eco/eco_extract.tcl)

$(ECO_DIR)/2_swap/eco_swap.odb $(ECO_SWAPS) &: $(KEY_DIR)/eco_swap.key | $(ECO_DIR)/1_extract/eco_extract_SS.spef
	$(call eco_stage,2_swap,eco_swap,$(ECO_ENV) $(OPENROAD) eco/eco_swap.tcl)

$(ECO_DIR)/2_swap/check_swaps.log: $(KEY_DIR)/eco_check_swaps.key | $(ECO_SWAPS)
	$(call eco_stage,2_swap,eco_check_swaps,python3 eco/check_swaps.py --swaps $(ECO_SWAPS) --liberty $(ECO_SS_LIBS))
	@cp $(ECO_DIR)/2_swap/eco_check_swaps.log $@

$(ECO_DIR)/3_repair/eco_repair.odb: $(KEY_DIR)/eco_repair.key | $(ECO_DIR)/2_swap/check_swaps.log
	$(call eco_stage,3_repair,eco_repair,$(ECO_ENV) $(OPENROAD) eco/eco_repair.tcl)

$(ECO_DIR)/4_route/pin_ends.txt: $(KEY_DIR)/eco_pin_ends.key | $(ECO_DIR)/3_repair/eco_repair.odb
	$(call eco_stage,4_route,eco_pin_ends,$(OPENROAD) -python eco/pin_ends.py --database $(ECO_DIR)/3_repair/eco_repair.odb \
	  --out $@)

# The flow's routing of changed nets, with the ECO's own choice of nets,
# the updated kit's RC and eight threads.
ECO_ROUTE_ENV = STAGE=eco/4_route ROUTE_NAME=eco_route ROUTE_DB=$(ECO_DIR)/3_repair/eco_repair.odb \
  ROUTE_START_CELLS=$(ECO_DIR)/2_swap/start_cells.txt ROUTE_PIN_ENDS=$(ECO_DIR)/4_route/pin_ends.txt \
  ROUTE_RC_DIR=$(KIT_UPDATE_DIR) ROUTE_THREADS=8

$(ECO_DIR)/4_route/eco_route.odb: $(KEY_DIR)/eco_route.key | $(ECO_DIR)/4_route/pin_ends.txt
	$(call eco_stage,4_route,eco_route,$(ECO_ROUTE_ENV) $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(OPENROAD) \
	  flow/route_changed.tcl)

$(ECO_FINAL).odb: $(KEY_DIR)/eco_final.key | $(ECO_DIR)/4_route/eco_route.odb
	$(call eco_stage,5_final,eco_final,$(ECO_ENV) $(OPENROAD) eco/eco_final.tcl)

$(ECO_FINAL)_%.lib: $(KEY_DIR)/eco_views_%.key | $(ECO_FINAL).odb
	$(call eco_stage,5_final,eco_views_$*,VIEW_CORNER=$* VIEW_THREADS=3 VIEW_DB=$(ECO_FINAL).odb \
	  VIEW_SPEF=$(ECO_FINAL)_$*.spef VIEW_LIB=$@ $(OPENROAD) flow/views.tcl)

$(ECO_FINAL).gds: $(KEY_DIR)/eco_stream.key | $(ECO_FINAL).odb
	$(call eco_stage,5_final,eco_stream,klayout -zz -r flow/stream.py -rd def_file=$(ECO_FINAL).def -rd gds_file=$@ \
	  -rd design=boninite_scb -rd layer_tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(IMAGE_LEFS)" -rd cell_gds_files="$(CELL_GDS)" -rd allow_empty="fake.*")

.PHONY: eco-kit

# ECO CHECKS
# The project's own checks on the ECO's final database. Every check runs,
# and the target fails at the end if any of them failed.
ECO_CHECK_DB ?= $(ECO_FINAL).odb
ECO_CHECK_START ?= $(ECO_START_DB)
ECO_CHECK_SWAPS ?= $(ECO_SWAPS)
ECO_CHECK_SPEF_SS ?= $(ECO_FINAL)_SS.spef
ECO_CHECK_SPEF_FF ?= $(ECO_FINAL)_FF.spef
ECO_CHECK_SDC ?= sdc/func.sdc

eco-checks:
	@status=0; \
	for target in eco-check-banned eco-check-changes eco-check-slvt eco-check-clocks-SS eco-check-clocks-FF; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

eco-check-banned:
	$(CHECK_LAYOUT) banned --database $(ECO_CHECK_DB) --max 0

eco-check-changes:
	$(OPENROAD) -python eco/count_changes.py --start $(ECO_CHECK_START) --eco $(ECO_CHECK_DB) \
	  --banned $(KIT_UPDATE_DIR)/banned_cells.txt --swaps $(ECO_CHECK_SWAPS)

eco-check-slvt:
	$(CHECK_LAYOUT) slvt --database $(ECO_CHECK_DB)

eco-check-clocks-SS eco-check-clocks-FF: eco-check-clocks-%: | kit-libs
	$(CHECK_LAYOUT) clocks --database $(ECO_CHECK_DB) --spef $(ECO_CHECK_SPEF_$*) --corner $* --sdc $(ECO_CHECK_SDC)

# The swap list alone, for a swap list changed after its step.
eco-check-swaps: | kit-libs
	python3 eco/check_swaps.py --swaps $(ECO_CHECK_SWAPS) --liberty $(ECO_SS_LIBS)

# BAD CASES
# Every check must fail on its bad input, and the log must hold every
# failure that the input was written for. The clock checks take the layout
# checks' bad tree.
ECO_CASE := tests/cases/eco_checks
ECO_CASE_LOG := $(BUILD_DIR)/tests/eco_checks.log
ECO_CASE_VARS := ECO_CHECK_DB=$(ECO_CASE)/eco.def ECO_CHECK_START=$(ECO_CASE)/start.def \
  ECO_CHECK_SWAPS=$(ECO_CASE)/swaps.txt
ECO_TREE_VARS := ECO_CHECK_DB=$(LAYOUT_CASE)/bad_tree.def ECO_CHECK_SPEF_SS=$(LAYOUT_CASE)/bad_tree.spef \
  ECO_CHECK_SDC=$(LAYOUT_CASE)/bad_tree.sdc

test-eco-checks: $(KIT_UPDATE_FILES) | kit-libs
	@mkdir -p $(BUILD_DIR)/tests
	@rm -f $(ECO_CASE_LOG)
	@for run in "eco-check-banned $(ECO_CASE_VARS)" "eco-check-changes $(ECO_CASE_VARS)" \
	    "eco-check-slvt $(ECO_CASE_VARS)" "eco-check-swaps ECO_CHECK_SWAPS=$(SWAPS_CASE)/bad_swaps.txt" \
	    "eco-check-clocks-SS $(ECO_TREE_VARS)"; do \
	  if $(MAKE) --no-print-directory $$run >> $(ECO_CASE_LOG) 2>&1; then \
	    echo "an ECO check passed a bad case: $$run"; exit 1; \
	  fi; \
	done
	@test -s $(ECO_CASE)/expected.txt
	@grep -F -x -f $(ECO_CASE)/expected.txt $(ECO_CASE_LOG) | diff - $(ECO_CASE)/expected.txt
	@echo "the ECO checks fail the bad cases as expected"

.PHONY: eco-checks eco-check-banned eco-check-changes eco-check-slvt eco-check-clocks-SS eco-check-clocks-FF \
  eco-check-swaps test-eco-checks
