# Back-end recipes: clock tree, routing, ECO, final views and checks

POPPY ?= poppy
PYTHON ?= python3
BACKEND_TIME = /usr/bin/time -f "%e s wall, %M KB peak" -o

# View corners and modes
# tmu32 is delivered at 850 MHz alone, so its models come from the 850 MHz constraints and the 1 GHz
# ones give the second set.
VIEW_CORNERS := slow typical fast
ifeq ($(DESIGN),tmu32)
VIEW_MODES := func bist shift
VIEW_MODEL_MODE := func
VIEW_PERIOD_MODE := func_1ghz
else
VIEW_MODES := func bist shift func_1ghz bist_1ghz
VIEW_MODEL_MODE := func_1ghz
VIEW_PERIOD_MODE := func
endif

# Hooks that give the layout scripts laypnr's own options
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Stage hashes, each taking in the one before
CTS_HASH := $(call content_hash,flow/cts.tcl flow/clock_sinks.tcl flow/clock_gates.tcl flow/port_branches.tcl flow/scenes.tcl \
    flow/scan_restitch.tcl $(LAYOUT_HOOKS),$(PLACE_HASH))
ROUTE_HASH := $(call content_hash,flow/route.tcl,$(CTS_HASH))
ECO_HASH := $(call content_hash,flow/eco.tcl flow/eco_changes.txt $(LAYOUT_HOOKS),$(ROUTE_HASH))
FINISH_HASH := $(call content_hash,flow/finish.tcl flow/gds_merge.py,$(ECO_HASH))
PATCH_HASH := $(call content_hash,flow/patch.tcl $(PATCH_FILE) flow/settings.tcl flow/gds_merge.py $(SDC_FILES),\
    $(RELEASE_1_1_COMMIT) $(RELEASE_1_1_DEF_SHA256))
VIEWS_HASH := $(call content_hash,flow/views.tcl constraints/pin_order.txt scripts/stamp_views.py scripts/spare_cells.py \
    scripts/scan_chain_order.py scripts/compare_timing_model.py scripts/compare_liberty.py scripts/timing_model_slack.tcl \
    scripts/view_files.py,$(LAYOUT_HASH) $(VIEW_MODES) $(VIEW_MODEL_MODE) $(VIEW_PERIOD_MODE))


# Final layout: the build's, or an ECO of it in a folder of its own
# A design that names an ECO script in LAYOUT_ECO, and another folder in LAYOUT, gets its final layout
# by that script on the build's final database and a finishing stage of its own.
ifneq ($(LAYOUT_ECO),)
LAYOUT_HASH := $(call content_hash,$(LAYOUT_ECO) flow/finish.tcl flow/gds_merge.py $(SDC_FILES),$(FINISH_HASH))
LAYOUT_STAMP := $(LAYOUT)/stamps/layout.$(LAYOUT_HASH)
else
LAYOUT_HASH := $(FINISH_HASH)
LAYOUT_STAMP = $(FINISH_STAMP)
endif

CTS_STAMP := $(BUILD)/stamps/cts.$(CTS_HASH)
ROUTE_STAMP := $(BUILD)/stamps/route.$(ROUTE_HASH)
ECO_STAMP := $(BUILD)/stamps/eco.$(ECO_HASH)
FINISH_STAMP := $(BUILD)/stamps/finish.$(FINISH_HASH)
PATCH_STAMP := $(RELEASE_1_2_LAYOUT)/stamps/patch.$(PATCH_HASH)
VIEWS_STAMP := $(LAYOUT)/stamps/views.$(VIEWS_HASH)

MACRO_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_32x46.sv tb/models/fakeregfile_64x64.sv
SHIFT_SIMULATOR := $(POPPY) sim -nospecify -f {files} --top {top}
RESET_SIMULATOR := $(POPPY) sim -nospecify -f {files} --top {top}

.PHONY: cts route eco finish patch patch-self-test views backend backend-checks backend-self-test check-scan check-slvt \
    check-macro-slack check-clock check-pin-order scan-shift x-after-reset

cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
finish: $(FINISH_STAMP)
patch: $(PATCH_STAMP)
views: $(VIEWS_STAMP)
backend: finish

# Run one back-end stage in laypnr, keep its log and run time, and show its summary lines
# $(1) stage name, $(2) script
define backend_stage
	@echo "$(1): laypnr"
	@mkdir -p $(BUILD)/stamps
	BUILD_DIR=$(BUILD) FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) $(BACKEND_TIME) $(BUILD)/$(1).time $(LAYPNR) -exit $(2) \
	    > $(BUILD)/$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1).log; exit 1; }
	@grep -E "^$(1):" $(BUILD)/$(1).log || true
	@echo "$(1): `cat $(BUILD)/$(1).time`"
	@! grep -E "$(SDC_MISS)" $(BUILD)/$(1).log || { echo "$(1): a constraint matches nothing"; exit 1; }
	rm -f $(BUILD)/stamps/$(1).* && touch $@
endef

# Clock tree, repair at both corners and in shift mode
$(CTS_STAMP): | $(PLACE_STAMP)
	$(call backend_stage,cts,flow/cts.tcl)

# Global route, repair, antennas, detailed route and fill
$(ROUTE_STAMP): | $(CTS_STAMP)
	$(call backend_stage,route,flow/route.tcl)

# Timing ECO on the routed parasitics
$(ECO_STAMP): | $(ROUTE_STAMP)
	$(call backend_stage,eco,flow/eco.tcl)

# Final database, DEF, netlist, parasitics and GDS
$(FINISH_STAMP): | $(ECO_STAMP)
	$(call backend_stage,finish,flow/finish.tcl)

# ECO of the final layout into its own folder, and the finishing stage there
ifneq ($(LAYOUT_ECO),)
finish: $(LAYOUT_STAMP)
$(LAYOUT_STAMP): | $(FINISH_STAMP)
	@echo "layout ECO: laypnr, $(LAYOUT_ECO) on $(BUILD)/final.odb"
	rm -rf $(LAYOUT) && mkdir -p $(LAYOUT)/stamps
	cp $(BUILD)/scan_chains.json $(LAYOUT)/
	ECO_START=$(BUILD) BUILD_DIR=$(LAYOUT) FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) $(BACKEND_TIME) $(LAYOUT)/layout_eco.time \
	    $(LAYPNR) -exit $(LAYOUT_ECO) > $(LAYOUT)/layout_eco.log 2>&1 || { tail -20 $(LAYOUT)/layout_eco.log; exit 1; }
	@grep -E "^[a-z_]+: " $(LAYOUT)/layout_eco.log | grep -v "^wrote" || true
	@echo "layout ECO: `cat $(LAYOUT)/layout_eco.time`"
	BUILD_DIR=$(LAYOUT) FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) $(BACKEND_TIME) $(LAYOUT)/finish.time $(LAYPNR) -exit flow/finish.tcl \
	    > $(LAYOUT)/finish.log 2>&1 || { tail -20 $(LAYOUT)/finish.log; exit 1; }
	@grep -E "^finish:" $(LAYOUT)/finish.log || true
	@! grep -E "$(SDC_MISS)" $(LAYOUT)/layout_eco.log $(LAYOUT)/finish.log || { echo "layout ECO: a constraint matches nothing"; exit 1; }
	rm -f $(LAYOUT)/stamps/layout.* && touch $@
endif

# Metal-only patch of release 1.1's routed layout: the layout of release 1.2
# The start is rebuilt from its release commit, and the patch's own checks stop the stage if a cell
# moves or changes, a spare is not free, or the router leaves a violation. Scan chains are unchanged.
$(PATCH_STAMP): | release-1.1-layout
	@echo "patch: laypnr, $(PATCH_FILE) on $(RELEASE_1_1_BUILD)/tmu/final.odb"
	rm -rf $(RELEASE_1_2_LAYOUT) && mkdir -p $(RELEASE_1_2_LAYOUT)/stamps
	cp $(RELEASE_1_1_BUILD)/tmu/scan_chains.json $(RELEASE_1_2_LAYOUT)/
	BUILD_DIR=$(RELEASE_1_2_LAYOUT) PATCH_START=$(RELEASE_1_1_BUILD)/tmu/final.odb PATCH_FILE=$(PATCH_FILE) \
	    $(BACKEND_TIME) $(RELEASE_1_2_LAYOUT)/patch.time $(LAYPNR) -exit flow/patch.tcl > $(RELEASE_1_2_LAYOUT)/patch.log 2>&1 \
	    || { tail -20 $(RELEASE_1_2_LAYOUT)/patch.log; exit 1; }
	@grep -E "^patch:" $(RELEASE_1_2_LAYOUT)/patch.log
	@echo "patch: `cat $(RELEASE_1_2_LAYOUT)/patch.time`"
	@! grep -E "$(SDC_MISS)" $(RELEASE_1_2_LAYOUT)/patch.log || { echo "patch: a constraint matches nothing"; exit 1; }
	touch $@

# The patch stage's own checks, each seen to stop the stage on a damaged copy of the patch
# Only the netlist of each copy is written, without routing.
patch-self-test: release-1.1-layout
	rm -rf $(BUILD)/patch_faults && mkdir -p $(BUILD)/patch_faults
	@grep -v '^#' tests/cases/patch_faults.txt | { count=0; while IFS='	' read -r edit message; do \
	    count=$$((count + 1)); folder=$(BUILD)/patch_faults/$$count; mkdir -p $$folder; \
	    sed "$$edit" $(PATCH_FILE) > $$folder/patch.txt; \
	    ! cmp -s $(PATCH_FILE) $$folder/patch.txt || { echo "patch-self-test: case $$count changes nothing"; exit 1; }; \
	    if BUILD_DIR=$$folder PATCH_START=$(RELEASE_1_1_BUILD)/tmu/final.odb PATCH_FILE=$$folder/patch.txt \
	        PATCH_NETLIST_ONLY=$$folder/final.v $(LAYPNR) -exit flow/patch.tcl > $$folder/patch.log 2>&1; then \
	        echo "patch-self-test: case $$count was not stopped ($$edit)"; exit 1; fi; \
	    grep -qF "$$message" $$folder/patch.log \
	        || { echo "patch-self-test: case $$count stopped for another reason"; tail -3 $$folder/patch.log; exit 1; }; \
	    echo "patch-self-test: case $$count caught ($$edit): $$message"; \
	done; test $$count -gt 0; }

# Hand-off views of the final layout
# Each corner runs in a laypnr session of its own, one after the other. The timing models are written
# from copies of the constraints without set_driving_cell, which the recipe makes first. The models of
# the views come from the 1 GHz functional constraints; a second set from the 850 MHz ones, each in a
# session of its own, shows that the clock period does not enter the arcs. The text views then get
# their headers, and the open timer compares each model with the routed netlist.
VIEW_THREADS := 4
VIEW_FILES := tmu.lef tmu.v tmu_lvs.v tmu.gds tmu_pin_order.txt tmu_scan_chains.txt tmu_spares.txt \
    tmu_timing_model_check.txt \
    $(foreach corner,$(VIEW_CORNERS),tmu_$(corner).lib tmu_$(corner).spef) $(foreach mode,$(VIEW_MODES),tmu_$(mode).sdc)
$(VIEWS_STAMP): | $(LAYOUT_STAMP)
	@echo "views: laypnr, corners $(VIEW_CORNERS), modes $(VIEW_MODES)"
	rm -rf $(LAYOUT)/views $(LAYOUT)/undriven_sdc $(LAYOUT)/model_check $(LAYOUT)/period_check
	mkdir -p $(LAYOUT)/views $(LAYOUT)/undriven_sdc $(LAYOUT)/period_check $(LAYOUT)/stamps
	for sdc in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(LAYOUT)/undriven_sdc/`basename $$sdc`; done
	@! grep -n set_driving_cell $(LAYOUT)/undriven_sdc/*.sdc || { echo "views: a driving cell is left in the constraints"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	    echo "views: $$corner corner"; \
	    BUILD_DIR=$(LAYOUT) VIEW_CORNER=$$corner VIEW_MODES="$(VIEW_MODES)" \
	        VIEW_MODEL_SDC=$(LAYOUT)/undriven_sdc/$(VIEW_MODEL_MODE).sdc $(BACKEND_TIME) $(LAYOUT)/views_$$corner.time \
	        $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views.tcl > $(LAYOUT)/views_$$corner.log 2>&1 \
	        || { tail -20 $(LAYOUT)/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(LAYOUT)/views_$$corner.log; \
	    echo "views: $$corner corner, `cat $(LAYOUT)/views_$$corner.time`"; \
	done
	@for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(LAYOUT) VIEW_CORNER=$$corner VIEW_MODEL_SDC=$(LAYOUT)/undriven_sdc/$(VIEW_PERIOD_MODE).sdc \
	        VIEW_MODEL_DIR=$(LAYOUT)/period_check $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views.tcl \
	        > $(LAYOUT)/period_check/views_$$corner.log 2>&1 || { tail -20 $(LAYOUT)/period_check/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(LAYOUT)/period_check/views_$$corner.log; \
	done
	@! grep -E "$(SDC_MISS)" $(LAYOUT)/views_*.log $(LAYOUT)/period_check/views_*.log \
	    || { echo "views: a constraint matches nothing"; exit 1; }
	cp $(LAYOUT)/final.gds $(LAYOUT)/views/tmu.gds
	cp constraints/pin_order.txt $(LAYOUT)/views/tmu_pin_order.txt
	$(PYTHON) scripts/scan_chain_order.py $(LAYOUT)/scan_chains.json --netlist $(LAYOUT)/views/tmu.v \
	    -o $(LAYOUT)/views/tmu_scan_chains.txt
	$(PYTHON) scripts/spare_cells.py $(LAYOUT)/final.def -o $(LAYOUT)/views/tmu_spares.txt
	$(PYTHON) scripts/compare_liberty.py --views $(LAYOUT)/views --other $(LAYOUT)/period_check --corners $(VIEW_CORNERS) \
	    --views-sdc $(VIEW_MODEL_MODE).sdc --other-sdc $(VIEW_PERIOD_MODE).sdc -o $(LAYOUT)/period_check/arcs.txt
	rm -f $(LAYOUT)/period_check/*.spef
	$(PYTHON) scripts/stamp_views.py $(LAYOUT)/views --model-sdc $(VIEW_MODEL_MODE).sdc --period-sdc $(VIEW_PERIOD_MODE).sdc
	$(PYTHON) scripts/compare_timing_model.py --views $(LAYOUT)/views --sdc $(LAYOUT)/undriven_sdc/$(VIEW_MODEL_MODE).sdc \
	    --corners $(VIEW_CORNERS) --threads $(VIEW_THREADS) --work $(LAYOUT)/model_check \
	    --arcs $(LAYOUT)/period_check/arcs.txt -o $(LAYOUT)/views/tmu_timing_model_check.txt
	@cd $(LAYOUT)/views && for view in $(VIEW_FILES); do \
	    test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) files in $(LAYOUT)/views"
	rm -f $(LAYOUT)/stamps/views.* && touch $@

# Project checks of the final layout
backend-checks: check-scan check-slvt check-pin-order check-macro-slack check-clock scan-shift x-after-reset

check-scan: finish
	$(PYTHON) scripts/check_scan.py $(LAYOUT)/final.v --description $(LAYOUT)/scan_chains.json

check-slvt: finish
	$(PYTHON) scripts/check_slvt.py $(LAYOUT)/final.v

check-pin-order: finish
	$(PYTHON) scripts/check_pin_order.py $(LAYOUT)/final.def

check-macro-slack: finish
	BUILD_DIR=$(LAYOUT) $(CHECK_TCL) scripts/check_macro_slack.tcl
	CHECK_SDC=constraints/func.sdc BUILD_DIR=$(LAYOUT) $(CHECK_TCL) scripts/check_macro_slack.tcl

check-clock: finish
	for corner in slow typical fast; do \
	    BUILD_DIR=$(LAYOUT) CORNER=$$corner $(CHECK_TCL) scripts/check_clock.tcl || exit 1; \
	done

scan-shift: finish
	$(PYTHON) scripts/scan_shift.py $(LAYOUT)/final.v $(LAYOUT)/scan_chains.json --models $(MACRO_MODELS) \
	    --work $(LAYOUT)/scan_shift --simulator "$(SHIFT_SIMULATOR)"

x-after-reset: finish
	$(PYTHON) scripts/x_after_reset.py --rtl $(RTL_FILES) --top tmu --models $(MACRO_MODELS) \
	    --work $(LAYOUT)/x_after_reset/rtl --simulator "$(RESET_SIMULATOR)"
	$(PYTHON) scripts/x_after_reset.py --netlist $(LAYOUT)/final.v --models $(MACRO_MODELS) \
	    --work $(LAYOUT)/x_after_reset/netlist --simulator "$(RESET_SIMULATOR)"

# Each check seen to fail on a bad input
backend-self-test: finish
	$(PYTHON) scripts/check_scan.py --self-test
	$(PYTHON) scripts/check_slvt.py --self-test
	$(PYTHON) scripts/check_pin_order.py $(LAYOUT)/final.def --self-test
	! CHECK_SDC=tests/cases/macro_slack_fast_clock.sdc BUILD_DIR=$(LAYOUT) $(CHECK_TCL) scripts/check_macro_slack.tcl
	! CHECK_DEF=$(BUILD)/place.def $(CHECK_TCL) scripts/check_clock.tcl
	$(PYTHON) scripts/scan_shift.py $(LAYOUT)/final.v $(LAYOUT)/scan_chains.json --models $(MACRO_MODELS) \
	    --work $(LAYOUT)/scan_shift_broken --simulator "$(SHIFT_SIMULATOR)" --broken
	$(PYTHON) scripts/x_after_reset.py --rtl tests/cases/x_after_reset_bad.sv --top x_after_reset_bad \
	    --work $(LAYOUT)/x_after_reset/bad --simulator "$(RESET_SIMULATOR)" --expect-fail
