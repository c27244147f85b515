# Back-end recipes: clock tree, routing, ECO, final views and checks

POPPY ?= poppy
OPENROAD ?= openroad
PYTHON ?= python3
BACKEND_TIME = /usr/bin/time -f "%e s wall, %M KB peak" -o

# Stage hashes, each taking in the one before
CTS_HASH := $(call content_hash,flow/cts.tcl flow/scenes.tcl flow/scan_restitch.tcl,$(PLACE_HASH))
ROUTE_HASH := $(call content_hash,flow/route.tcl,$(CTS_HASH))
ECO_HASH := $(call content_hash,flow/eco.tcl flow/eco_changes.txt,$(ROUTE_HASH))
FINISH_HASH := $(call content_hash,flow/finish.tcl flow/gds_merge.py,$(ECO_HASH))
VIEWS_HASH := $(call content_hash,flow/views.tcl constraints/pin_order.txt scripts/stamp_views.py scripts/spare_cells.py \
    scripts/scan_chain_order.py scripts/compare_timing_model.py scripts/compare_liberty.py scripts/timing_model_slack.tcl \
    scripts/view_files.py,$(FINISH_HASH))

CTS_STAMP := $(BUILD)/stamps/cts.$(CTS_HASH)
ROUTE_STAMP := $(BUILD)/stamps/route.$(ROUTE_HASH)
ECO_STAMP := $(BUILD)/stamps/eco.$(ECO_HASH)
FINISH_STAMP := $(BUILD)/stamps/finish.$(FINISH_HASH)
VIEWS_STAMP := $(BUILD)/stamps/views.$(VIEWS_HASH)

MACRO_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_32x46.sv tb/models/fakeregfile_64x64.sv
SHIFT_SIMULATOR := $(POPPY) sim -nospecify -f {files} --top {top}
RESET_SIMULATOR := $(POPPY) sim -nospecify -f {files} --top {top}

.PHONY: cts route eco finish views backend backend-checks backend-self-test check-scan check-slvt \
    check-macro-slack check-clock check-pin-order scan-shift x-after-reset

cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
finish: $(FINISH_STAMP)
views: $(VIEWS_STAMP)
backend: finish

# Run one back-end stage in laypnr, keep its log and run time, and show its summary lines
# $(1) stage name, $(2) script
define backend_stage
	@echo "$(1): laypnr"
	@mkdir -p $(BUILD)/stamps
	BUILD_DIR=$(BUILD) $(BACKEND_TIME) $(BUILD)/$(1).time $(LAYPNR) -exit $(2) > $(BUILD)/$(1).log 2>&1 \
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

# Hand-off views of the final layout
# Each corner runs in a laypnr session of its own, one after the other. The timing models are written
# from copies of the constraints without set_driving_cell, which the recipe makes first. The models of
# the views come from the 1 GHz functional constraints; a second set from the 850 MHz ones, each in a
# session of its own, shows that the clock period does not enter the arcs. The text views then get
# their headers, and the open timer compares each model with the routed netlist.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func bist shift func_1ghz bist_1ghz
VIEW_MODEL_MODE := func_1ghz
VIEW_PERIOD_MODE := func
VIEW_THREADS := 4
VIEW_FILES := tmu.lef tmu.v tmu_lvs.v tmu.gds tmu_pin_order.txt tmu_scan_chains.txt tmu_spares.txt \
    tmu_timing_model_check.txt \
    $(foreach corner,$(VIEW_CORNERS),tmu_$(corner).lib tmu_$(corner).spef) $(foreach mode,$(VIEW_MODES),tmu_$(mode).sdc)
$(VIEWS_STAMP): | $(FINISH_STAMP)
	@echo "views: laypnr, corners $(VIEW_CORNERS), modes $(VIEW_MODES)"
	rm -rf $(BUILD)/views $(BUILD)/undriven_sdc $(BUILD)/model_check $(BUILD)/period_check
	mkdir -p $(BUILD)/views $(BUILD)/undriven_sdc $(BUILD)/period_check $(BUILD)/stamps
	for sdc in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(BUILD)/undriven_sdc/`basename $$sdc`; done
	@! grep -n set_driving_cell $(BUILD)/undriven_sdc/*.sdc || { echo "views: a driving cell is left in the constraints"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	    echo "views: $$corner corner"; \
	    BUILD_DIR=$(BUILD) VIEW_CORNER=$$corner VIEW_MODES="$(VIEW_MODES)" \
	        VIEW_MODEL_SDC=$(BUILD)/undriven_sdc/$(VIEW_MODEL_MODE).sdc $(BACKEND_TIME) $(BUILD)/views_$$corner.time \
	        $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views.tcl > $(BUILD)/views_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(BUILD)/views_$$corner.log; \
	    echo "views: $$corner corner, `cat $(BUILD)/views_$$corner.time`"; \
	done
	@for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(BUILD) VIEW_CORNER=$$corner VIEW_MODEL_SDC=$(BUILD)/undriven_sdc/$(VIEW_PERIOD_MODE).sdc \
	        VIEW_MODEL_DIR=$(BUILD)/period_check $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views.tcl \
	        > $(BUILD)/period_check/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/period_check/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(BUILD)/period_check/views_$$corner.log; \
	done
	@! grep -E "$(SDC_MISS)" $(BUILD)/views_*.log $(BUILD)/period_check/views_*.log \
	    || { echo "views: a constraint matches nothing"; exit 1; }
	cp $(BUILD)/final.gds $(BUILD)/views/tmu.gds
	cp constraints/pin_order.txt $(BUILD)/views/tmu_pin_order.txt
	$(PYTHON) scripts/scan_chain_order.py $(BUILD)/scan_chains.json --netlist $(BUILD)/views/tmu.v \
	    -o $(BUILD)/views/tmu_scan_chains.txt
	$(PYTHON) scripts/spare_cells.py $(BUILD)/final.def -o $(BUILD)/views/tmu_spares.txt
	$(PYTHON) scripts/compare_liberty.py --views $(BUILD)/views --other $(BUILD)/period_check --corners $(VIEW_CORNERS) \
	    --views-sdc $(VIEW_MODEL_MODE).sdc --other-sdc $(VIEW_PERIOD_MODE).sdc -o $(BUILD)/period_check/arcs.txt
	rm -f $(BUILD)/period_check/*.spef
	$(PYTHON) scripts/stamp_views.py $(BUILD)/views --model-sdc $(VIEW_MODEL_MODE).sdc --period-sdc $(VIEW_PERIOD_MODE).sdc
	$(PYTHON) scripts/compare_timing_model.py --views $(BUILD)/views --sdc $(BUILD)/undriven_sdc/$(VIEW_MODEL_MODE).sdc \
	    --corners $(VIEW_CORNERS) --threads $(VIEW_THREADS) --work $(BUILD)/model_check \
	    --arcs $(BUILD)/period_check/arcs.txt -o $(BUILD)/views/tmu_timing_model_check.txt
	@cd $(BUILD)/views && for view in $(VIEW_FILES); do \
	    test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) files in $(BUILD)/views"
	rm -f $(BUILD)/stamps/views.* && touch $@

# Project checks of the final layout
backend-checks: check-scan check-slvt check-pin-order check-macro-slack check-clock scan-shift x-after-reset

check-scan: finish
	$(PYTHON) scripts/check_scan.py $(BUILD)/final.v --description $(BUILD)/scan_chains.json

check-slvt: finish
	$(PYTHON) scripts/check_slvt.py $(BUILD)/final.v

check-pin-order: finish
	$(PYTHON) scripts/check_pin_order.py $(BUILD)/final.def

check-macro-slack: finish
	$(OPENROAD) -exit -no_init scripts/check_macro_slack.tcl
	CHECK_SDC=constraints/func.sdc $(OPENROAD) -exit -no_init scripts/check_macro_slack.tcl

check-clock: finish
	for corner in slow typical fast; do \
	    CORNER=$$corner $(OPENROAD) -exit -no_init scripts/check_clock.tcl || exit 1; \
	done

scan-shift: finish
	$(PYTHON) scripts/scan_shift.py $(BUILD)/final.v $(BUILD)/scan_chains.json --models $(MACRO_MODELS) \
	    --work $(BUILD)/scan_shift --simulator "$(SHIFT_SIMULATOR)"

x-after-reset: finish
	$(PYTHON) scripts/x_after_reset.py --rtl $(RTL_FILES) --top tmu --models $(MACRO_MODELS) \
	    --work $(BUILD)/x_after_reset/rtl --simulator "$(RESET_SIMULATOR)"
	$(PYTHON) scripts/x_after_reset.py --netlist $(BUILD)/final.v --models $(MACRO_MODELS) \
	    --work $(BUILD)/x_after_reset/netlist --simulator "$(RESET_SIMULATOR)"

# Each check seen to fail on a bad input
backend-self-test: finish
	$(PYTHON) scripts/check_scan.py --self-test
	$(PYTHON) scripts/check_slvt.py --self-test
	$(PYTHON) scripts/check_pin_order.py $(BUILD)/final.def --self-test
	! CHECK_SDC=tests/cases/macro_slack_fast_clock.sdc $(OPENROAD) -exit -no_init scripts/check_macro_slack.tcl
	! CHECK_DEF=$(BUILD)/place.def $(OPENROAD) -exit -no_init scripts/check_clock.tcl
	$(PYTHON) scripts/scan_shift.py $(BUILD)/final.v $(BUILD)/scan_chains.json --models $(MACRO_MODELS) \
	    --work $(BUILD)/scan_shift_broken --simulator "$(SHIFT_SIMULATOR)" --broken
	$(PYTHON) scripts/x_after_reset.py --rtl tests/cases/x_after_reset_bad.sv --top x_after_reset_bad \
	    --work $(BUILD)/x_after_reset/bad --simulator "$(RESET_SIMULATOR)" --expect-fail
