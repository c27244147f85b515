# Recipes that run gatesyn, laypnr and eqcheck

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
TOOL_THREADS := 8
STAGE_TIME = /usr/bin/time -f "%e s wall, %M KB peak" -o
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Floorplan, utilization and hold-buffer checks
CHECK_TCL := $(LAYPNR) -threads 4 -exit -no_init

# Equivalence stage, after placement
EQCHECK_HASH := $(call content_hash,tools/eqcheck.yaml tools/eqcheck_layout.yaml scripts/register_tags.py,$(PLACE_HASH))
EQCHECK_STAMP := $(BUILD)/stamps/eqcheck.$(EQCHECK_HASH)

.PHONY: equivalence equivalence-views tools-present
equivalence: $(EQCHECK_STAMP)

# Stop at once when a tool of the flow is missing
tools-present:
	@for command in signoff verilator openroad yosys $(GATESYN) $(LAYPNR) $(EQCHECK) poppy; do \
	    command -v $$command > /dev/null || { echo "tools: $$command not found"; exit 1; }; \
	done

# Constraint names that match nothing, as laypnr words them
SDC_MISS := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Synthesis, with the stages that guide eqcheck
$(SYNTH_STAMP):
	@echo "synth: gatesyn, ENTRIES=$(ENTRIES)"
	@mkdir -p $(BUILD)/synth $(BUILD)/stamps
	rm -rf $(BUILD)/synth/stages
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RTL_FILES="$(RTL_FILES)" ENTRIES=$(ENTRIES) \
	    SDC_FILE=constraints/func_1ghz.sdc SYNTH_DIR=$(BUILD)/synth THREADS=$(TOOL_THREADS) \
	    $(STAGE_TIME) $(BUILD)/synth/synth.time \
	    $(GATESYN) --run-record $(BUILD)/synth/run.json tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@echo "synth: `cat $(BUILD)/synth/synth.time`"
	@grep -E "FLOW-040|SDC-002" $(BUILD)/synth/synth.log || true
	@! grep -q "SDC-002" $(BUILD)/synth/synth.log || { echo "synth: a constraint failed"; exit 1; }
	rm -f $(BUILD)/stamps/synth.* && touch $@

# Floorplan, pins and power grid
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	@echo "floorplan: laypnr"
	BUILD_DIR=$(BUILD) $(STAGE_TIME) $(BUILD)/floorplan.time $(LAYPNR) -exit flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@echo "floorplan: `cat $(BUILD)/floorplan.time`"
	@grep -E "^(floorplan|pins):" $(BUILD)/floorplan.log
	@! grep -E "$(SDC_MISS)" $(BUILD)/floorplan.log || { echo "floorplan: a constraint matches nothing"; exit 1; }
	rm -f $(BUILD)/stamps/floorplan.* && touch $@

# Scan swap, global placement, stitching, repair and legalization
$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	@echo "place: laypnr"
	BUILD_DIR=$(BUILD) $(STAGE_TIME) $(BUILD)/place.time $(LAYPNR) -exit flow/place.tcl > $(BUILD)/place.log 2>&1 \
	    || { tail -20 $(BUILD)/place.log; exit 1; }
	@echo "place: `cat $(BUILD)/place.time`"
	@grep -E "^(scan|place)|^worst slack|^tns|^Design area" $(BUILD)/place.log
	@! grep -E "$(SDC_MISS)" $(BUILD)/place.log || { echo "place: a constraint matches nothing"; exit 1; }
	rm -f $(BUILD)/stamps/place.* && touch $@

# Equivalence of a netlist with the RTL, in two steps
# The RTL is proved equal to the synthesized netlist, guided by the synthesis stages, and the synthesized
# netlist to the layout netlist, register by register. The layout gives the registers their RTL names,
# which the stages cannot follow: a direct proof on the placed netlist found no relation between the
# registers in 30 minutes. scripts/register_tags.py gives a copy of the layout netlist the synthesized
# names again for the second step. Both steps must give EQUIVALENT, so the two together prove the
# layout netlist equal to the RTL. eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down. Scan shifts only under scan_en, which
# is held low, and the scan outputs are taken off every side. The second step leaves out the check for
# pulses on clocks and resets: the clock is one net up to placement, the reset is synchronous, and
# sign-off's equivalence and timing cover the built tree.
# $(1) folder under the build, $(2) netlist
define eqcheck_run
	rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)/rtl/in $(BUILD)/$(1)/layout/in
	$(GATESYN) ref --top tmu -G ENTRIES=$(ENTRIES) --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(LIB_DIR)/fakeram7_64x256.lib --lib $(LIB_DIR)/fakeregfile_32x46.lib --lib $(LIB_DIR)/fakeregfile_64x64.lib \
	    --remove-port scan_out -o $(realpath $(BUILD))/$(1)/rtl/in/ref.v $(RTL_FILES) > $(BUILD)/$(1)/ref.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/ref.log; exit 1; }
	test -d $(BUILD)/synth/stages || { echo "$(1): no synthesis stages in $(BUILD)/synth"; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
	    $(BUILD)/synth/tmu.v > $(realpath $(BUILD))/$(1)/rtl/in/net.v
	cp $(realpath $(BUILD))/$(1)/rtl/in/net.v $(realpath $(BUILD))/$(1)/layout/in/synth.v
	cp -r $(BUILD)/synth/stages $(realpath $(BUILD))/$(1)/rtl/in/stages
	sed 's|LIB_DIR|$(LIB_DIR)|g' tools/eqcheck.yaml > $(realpath $(BUILD))/$(1)/rtl/job.yaml
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
	    $(2) > $(BUILD)/$(1)/layout_renamed.v
	$(PYTHON) scripts/register_tags.py $(BUILD)/synth/tmu.v $(BUILD)/$(1)/layout_renamed.v \
	    -o $(realpath $(BUILD))/$(1)/layout/in/net.v
	sed 's|LIB_DIR|$(LIB_DIR)|g' tools/eqcheck_layout.yaml > $(realpath $(BUILD))/$(1)/layout/job.yaml
	@for step in rtl layout; do \
	    echo "$(1): $$step step"; \
	    ( cd $(realpath $(BUILD))/$(1)/$$step && $(STAGE_TIME) eqcheck.time $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ) \
	        || { tail -5 $(BUILD)/$(1)/$$step/eqcheck.out; exit 1; }; \
	    echo "$(1): $$step step, `cat $(BUILD)/$(1)/$$step/eqcheck.time`"; \
	    grep "Verdict" $(BUILD)/$(1)/$$step/eqcheck.out; \
	done
endef

# Equivalence of the placed netlist with the RTL
$(EQCHECK_STAMP): | $(PLACE_STAMP)
	@echo "eqcheck: placed netlist against the RTL"
	$(call eqcheck_run,eqcheck,$(BUILD)/place.v)
	rm -f $(BUILD)/stamps/eqcheck.* && touch $@

# Equivalence of the simulation netlist of the views with the RTL
equivalence-views: views
	@echo "eqcheck: simulation netlist of the views against the RTL"
	$(call eqcheck_run,eqcheck_views,$(LAYOUT)/views/tmu.v)

# Equivalence of the final layout's netlist with the RTL
.PHONY: equivalence-final equivalence-netlist equivalence-final-self-test
equivalence-final: finish
	@echo "eqcheck: final netlist against the RTL"
	$(call eqcheck_run,eqcheck_final,$(LAYOUT)/final.v)

# Equivalence of any netlist, for the self-test below
equivalence-netlist: | $(SYNTH_STAMP)
	$(call eqcheck_run,$(EQ_FOLDER),$(EQ_NETLIST))

# The same proof seen to fail once, on a copy of the final netlist with the data inputs of two register
# bits swapped. The first step must pass and the second must fail on those two registers alone.
# eqcheck ends such a difference as NOT EQUIVALENT (exit 1), or as INCONCLUSIVE (exit 2) when its search
# finds no run from the start state that shows it; either is a failure here.
SWAPPED_REGISTERS := u_regs.rdata_q[4] u_regs.rdata_q[5]
equivalence-final-self-test: finish
	rm -rf $(BUILD)/netlist_swapped && mkdir -p $(BUILD)/netlist_swapped
	$(PYTHON) scripts/swap_register_inputs.py $(BUILD)/final.v $(SWAPPED_REGISTERS) -o $(BUILD)/netlist_swapped/final.v
	! $(MAKE) --no-print-directory equivalence-netlist EQ_FOLDER=eqcheck_swapped EQ_NETLIST=$(BUILD)/netlist_swapped/final.v
	grep "Verdict: EQUIVALENT" $(BUILD)/eqcheck_swapped/rtl/eqcheck.out
	grep -E "Verdict: (NOT EQUIVALENT|INCONCLUSIVE)" $(BUILD)/eqcheck_swapped/layout/eqcheck.out
	grep -F 'points that differ, with registers paired by name or behaviour (2): u_regs.rdata_q[4]$$_DFF_P_:data, u_regs.rdata_q[5]$$_DFF_P_:data' \
	    $(BUILD)/eqcheck_swapped/layout/eqcheck.out
	@echo "equivalence-final-self-test: the swapped register inputs are caught"

# The bench's checks of STATUS.drained, STATUS.idle and the version, each seen to fail on a copy of the RTL
# with that read damaged; outside CI. The simulator builds the bench with Verilator's options.
.PHONY: bench-faults
bench-faults:
	$(PYTHON) scripts/bench_faults.py --jobs 4 --verilator "$(POPPY) verilate"
