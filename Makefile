# Hunedoara-TMU build

export FLOW_HOME ?= /opt/orfs/flow
RTL_FILES := rtl/tmu_pkg.sv $(filter-out rtl/tmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SIGNOFF_FLAGS ?=

# Products of the one RTL
# tmu is release 1.3.1: release 1.3's 39-entry layout, built in build/tmu, with delay buffers on scan_en
# put in by an ECO on the routed database in build/tmu-scan-eco, signed off at 850 MHz and 1 GHz. tmu32
# is the 32-entry derivative on an outline of its own, laid out for release 1.4 and released again as
# 1.5 and 1.5.1 on the same layout: DESIGN=tmu32 gives its build folder, settings, sign-off
# configuration and release. tmu39 is release 1.3's netlist on an outline of its own, sized for the
# specification's starting utilization, signed off at both grades as release 1.6 and again, with the
# same layout, as 1.6.1: DESIGN=tmu39.
DESIGN ?= tmu
ifeq ($(DESIGN),tmu)
BUILD := build/tmu
ECO_LAYOUT := build/tmu-scan-eco
LAYOUT_ECO := flow/scan_enable_eco.tcl
DESIGN_FILE := design.json
DESIGN_SETTINGS :=
SIGNOFF_CONFIG ?= signoff/tmu_scan_eco.toml
SIGNOFF_CONFIG_1GHZ ?= signoff/tmu_scan_eco_1ghz.toml
EARLY_CONFIG := signoff/tmu.toml
RELEASE_VERSION := 1.3.1
DOC_PICTURE := doc/layout.png
else ifeq ($(DESIGN),tmu32)
BUILD := build/tmu32
DESIGN_FILE := design_tmu32.json
DESIGN_SETTINGS := flow/settings_tmu32.tcl
SIGNOFF_CONFIG ?= signoff/tmu32.toml
RELEASE_VERSION := 1.5.1
RELEASE_LAYOUT_OF := 1.5
DOC_PICTURE := doc/layout_tmu32.png
else ifeq ($(DESIGN),tmu39)
BUILD := build/tmu39
DESIGN_FILE := design.json
DESIGN_SETTINGS := flow/settings_tmu39.tcl
SIGNOFF_CONFIG ?= signoff/tmu39.toml
SIGNOFF_CONFIG_1GHZ ?= signoff/tmu39_1ghz.toml
RELEASE_VERSION := 1.6.1
RELEASE_LAYOUT_OF := 1.6
DOC_PICTURE := doc/layout_tmu39.png
else
$(error DESIGN is tmu, tmu32 or tmu39, not $(DESIGN))
endif
export FLOW_DESIGN := $(DESIGN)
EARLY_CONFIG ?= $(SIGNOFF_CONFIG)
LAYOUT := $(or $(ECO_LAYOUT),$(BUILD))

# Entries per list: the design file's TMU_ENTRIES, else the RTL's own default
# ENTRIES=N on the command line gives a trial synthesis. The layout stages take the macros that the
# netlist holds.
RTL_ENTRIES := $(shell sed -n 's/^ *`define *TMU_ENTRIES *\([0-9][0-9]*\).*/\1/p' rtl/tmu.sv)
DESIGN_ENTRIES := $(shell sed -n 's/.*"TMU_ENTRIES": *"\{0,1\}\([0-9][0-9]*\).*/\1/p' $(DESIGN_FILE))
ENTRIES ?= $(or $(DESIGN_ENTRIES),$(RTL_ENTRIES))
ifeq ($(ENTRIES),)
$(error no default of ENTRIES found in rtl/tmu.sv)
endif

# Content hash of files and words
# A stage is redone when the hash of its inputs changes, whatever the files' dates say. Each hash takes
# in the one of the stage before, so a change runs down the flow.
content_hash = $(firstword $(shell { printf '%s\n' $(2); sha256sum $(1); } | sha256sum))

SYNTH_HASH := $(call content_hash,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,ENTRIES=$(ENTRIES))
FLOORPLAN_HASH := $(call content_hash,flow/settings.tcl $(DESIGN_SETTINGS) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
    constraints/pin_order.txt,$(SYNTH_HASH))
PLACE_HASH := $(call content_hash,flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl,$(FLOORPLAN_HASH))

SYNTH_STAMP := $(BUILD)/stamps/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(BUILD)/stamps/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP := $(BUILD)/stamps/place.$(PLACE_HASH)

.PHONY: synth floorplan place equivalence early check-floorplan utilization utilization-self-test picture doc-picture \
    ci-flow ci-flow-tmu32 ci-flow-tmu39 function function-tmu32 function-tmu39 bench-sizes mutants-regs model ci signoff signoff-tmu signoff-tmu32 signoff-design release-1.3-netlist hold-buffers hold-buffers-self-test check-grades check-views \
    check-views-self-test release release-1.0-layout release-1.1-layout release-1.2-layout release-1.2-rtl \
    equivalence-release-1.2 utilization-of scan-enable-paths scan-enable-paths-self-test eco-sources eco-diff power-table power-table-self-test listed-miss-self-test clean

# A project check that misses its target passes only where the pending list names it, and says so
# The row's first word is the check's name; the rest gives the figure, the cause and the runs. Without
# the row the check fails (make listed-miss-self-test).
PENDING ?= signoff/pending
MISS_PREFIX := $(if $(filter tmu32 tmu39,$(DESIGN)),$(DESIGN)_)
listed_miss = { row=`grep -E "^$(1)[[:space:]]" $(PENDING)` \
    && echo "$(1): OPEN, listed in $(PENDING):$${row\#$(1)}" \
    || { echo "$(1): FAIL, and $(PENDING) does not list it"; exit 1; }; }

# Flow stages
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

# Constraints and taps of the placed design, by the sign-off command
# Release 1.3.1's ECO comes after routing, so its placed design is release 1.3's.
early: place
	signoff run $(EARLY_CONFIG) --early $(BUILD)/place.def

# Floorplan and scan targets of the placed design
check-floorplan: place
	CHECK_DEF=$(BUILD)/place.def CHECK_CHAINS=1 $(CHECK_TCL) scripts/check_floorplan.tcl

# Starting utilization at the floorplan, judged, and the utilization of each later stage that exists
# The floorplan's DEF must be there. A miss of the starting target goes to the pending list only when
# every stage was read and that target's line is the one failure (utilization.miss); a missing or
# unread DEF or a crash fails outright.
UTILIZATION_STAGES = floorplan place route final
UTILIZATION_BUILD = $(BUILD)
utilization: place
	rm -f $(UTILIZATION_BUILD)/utilization.miss
	$(MAKE) --no-print-directory utilization-of \
	    || { test -f $(UTILIZATION_BUILD)/utilization.miss && $(call listed_miss,$(MISS_PREFIX)utilization); }
utilization-of:
	@rm -f $(UTILIZATION_BUILD)/utilization.miss; missed=0; \
	test -f $(UTILIZATION_BUILD)/floorplan.def || { echo "FAIL  no floorplan DEF in $(UTILIZATION_BUILD)"; exit 1; }; \
	for stage in $(UTILIZATION_STAGES); do \
	    test $$stage = floorplan -o -f $(UTILIZATION_BUILD)/$$stage.def || continue; \
	    UTILIZATION_DEF=$(UTILIZATION_BUILD)/$$stage.def UTILIZATION_STAGE=$$stage $(CHECK_TCL) \
	        scripts/report_utilization.tcl > $(UTILIZATION_BUILD)/utilization_$$stage.log 2>&1; \
	    status=$$?; \
	    grep -E "^(utilization|PASS|FAIL)" $(UTILIZATION_BUILD)/utilization_$$stage.log; \
	    if test $$status -eq 3 -a $$stage = floorplan \
	        && test "`grep -c '^FAIL' $(UTILIZATION_BUILD)/utilization_$$stage.log`" = 1 \
	        && grep -q "^FAIL  starting utilization" $(UTILIZATION_BUILD)/utilization_$$stage.log; then \
	        missed=1; \
	    elif test $$status -ne 0; then \
	        tail -3 $(UTILIZATION_BUILD)/utilization_$$stage.log; exit 1; \
	    fi; \
	done; \
	test $$missed -eq 0 || { touch $(UTILIZATION_BUILD)/utilization.miss; exit 1; }

# The utilization check seen to fail on a target that the floorplan does not meet
utilization-self-test: place
	! UTILIZATION_TARGET=0.60 UTILIZATION_DEF=$(BUILD)/floorplan.def UTILIZATION_STAGE=floorplan \
	    $(CHECK_TCL) scripts/report_utilization.tcl > $(BUILD)/utilization_self_test.log 2>&1
	grep "^FAIL  starting utilization" $(BUILD)/utilization_self_test.log

# The listed-miss rule on the utilization check, with the target moved out of reach: the miss fails
# without its row and is open with it. A check that can't judge fails even with the row: no floorplan
# DEF, and a DEF that can't be read.
UTILIZATION_FAULTS := $(BUILD)/utilization_faults
UTILIZATION_ROW := tests/cases/pending_utilization.txt
listed-miss-self-test: place
	rm -rf $(UTILIZATION_FAULTS) && mkdir -p $(UTILIZATION_FAULTS)/missing $(UTILIZATION_FAULTS)/unread
	! UTILIZATION_TARGET=0.60 $(MAKE) --no-print-directory utilization PENDING=/dev/null \
	    > $(UTILIZATION_FAULTS)/no_row.log 2>&1
	grep -q "^$(MISS_PREFIX)utilization: FAIL, and /dev/null does not list it" $(UTILIZATION_FAULTS)/no_row.log
	@echo "listed-miss-self-test: the utilization miss fails without its row"
	UTILIZATION_TARGET=0.60 $(MAKE) --no-print-directory utilization PENDING=$(UTILIZATION_ROW) \
	    > $(UTILIZATION_FAULTS)/row.log 2>&1
	grep -q "^$(MISS_PREFIX)utilization: OPEN, listed in $(UTILIZATION_ROW)" $(UTILIZATION_FAULTS)/row.log
	@echo "listed-miss-self-test: the utilization miss is open with its row"
	echo "VERSION 5.8 ;" > $(UTILIZATION_FAULTS)/unread/floorplan.def
	for fault in missing unread; do \
	    ! $(MAKE) --no-print-directory utilization UTILIZATION_BUILD=$(UTILIZATION_FAULTS)/$$fault \
	        PENDING=$(UTILIZATION_ROW) > $(UTILIZATION_FAULTS)/$$fault.log 2>&1 || exit 1; \
	    ! grep -q "^$(MISS_PREFIX)utilization: OPEN" $(UTILIZATION_FAULTS)/$$fault.log || exit 1; \
	    echo "listed-miss-self-test: $$fault floorplan DEF fails with the row in place"; \
	done
	grep -q "^FAIL  no floorplan DEF" $(UTILIZATION_FAULTS)/missing.log

# Hold buffers of the release layout by the kind of path that each one serves, against their bars
hold-buffers: finish
	BUILD_DIR=$(LAYOUT) $(CHECK_TCL) scripts/hold_buffers.tcl > $(LAYOUT)/hold_buffers.log 2>&1; \
	    status=$$?; grep "^hold_buffers:" $(LAYOUT)/hold_buffers.log || tail -3 $(LAYOUT)/hold_buffers.log; \
	    test $$status -eq 0 || { grep -q "^hold_buffers: FAIL: over the bar" $(LAYOUT)/hold_buffers.log \
	        && $(call listed_miss,$(MISS_PREFIX)hold_buffers); }

# The hold-buffer check seen to fail on release 1.2's layout, which carries 2,596
hold-buffers-self-test: release-1.2-layout
	! BUILD_DIR=$(RELEASE_1_2_LAYOUT) $(CHECK_TCL) scripts/hold_buffers.tcl > $(RELEASE_1_2_LAYOUT)/hold_buffers.log 2>&1
	grep "^hold_buffers:" $(RELEASE_1_2_LAYOUT)/hold_buffers.log
	grep -q "^hold_buffers: FAIL: over the bar in scan, port, total$$" $(RELEASE_1_2_LAYOUT)/hold_buffers.log

# Picture of the placed design
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/place.png \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "picture: $(BUILD)/place.png"

# Small picture of the release layout for the README
doc-picture: finish
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/final.def PICTURE_PNG=$(LAYOUT)/final.png \
	    openroad -exit -no_init flow/picture.tcl > $(LAYOUT)/picture_final.log 2>&1
	convert $(LAYOUT)/final.png -resize 800x -colors 64 $(DOC_PICTURE)

# Testbench, coverage and mutants, by the sign-off command
function:
	signoff run signoff/tmu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function
	signoff run signoff/tmu_1ghz.toml --only lock,design,bench -j 8 --out build/ci/function_1ghz

# The derivative's bench, coverage and mutants at 32 entries
function-tmu32:
	signoff run signoff/tmu32.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_tmu32

# tmu39's configurations at both grades, with the bench of release 1.3's design file
# Its RTL and design files are release 1.3's, whose coverage and mutants the function target runs.
function-tmu39:
	signoff run signoff/tmu39.toml --only lock,design,bench -j 4 --out build/ci/function_tmu39
	signoff run signoff/tmu39_1ghz.toml --only lock,design -j 4 --out build/ci/function_tmu39_1ghz


# The testbench at the ends of the accepted range and at both products' sizes, outside CI
# Each size runs every bench run on the RTL, with the descriptor macros that the size takes.
BENCH_SIZES ?= 24 32 39 40
bench-sizes: $(addprefix bench-size-,$(BENCH_SIZES))
bench-size-%:
	python3 scripts/bench_config.py $* build/bench-sizes
	signoff run build/bench-sizes/tmu_$*.toml --only lock,design,bench -j 4 --out build/bench-sizes/$*

# Mutant draws held to the register file, the default draw and seeds 1 to 3, outside CI
mutants-regs:
	status=0; for seed in default 1 2 3; do \
	    flags=; [ $$seed = default ] || flags="--seed $$seed"; \
	    signoff run signoff/tmu_regs_mutants.toml --only mutants $$flags -j 4 --out build/mutants-regs/$$seed -v \
	        || status=1; \
	done; test $$status -eq 0

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }
	$(MAKE) -C model

# The whole sign-off: release 1.3, tmu32 and tmu39, each built from its RTL to GDS with its views, signed
# off by the sign-off command, and held to the project's own checks
# Release 1.3 is signed off at both grades against release 1.2's layout as its frozen start, tmu32 at
# 850 MHz and tmu39 at both grades. Every check runs even when one before it fails, and the target fails
# at the end. make -j3 signoff builds and judges the three products side by side.
SIGNOFF_FAILED := build/signoff.failed
SIGNOFF_JOBS ?= 12
signoff: signoff-tmu signoff-tmu32 signoff-tmu39
	@! test -s $(PENDING) || echo "signoff: open, listed in $(PENDING): `cut -d' ' -f1 $(PENDING) | tr '\n' ' '`"
	@! cat $(SIGNOFF_FAILED).* 2> /dev/null | grep . || { echo "signoff: failed"; exit 1; }
	@echo "signoff: tmu, tmu32 and tmu39 signed off, or open only where $(PENDING) lists them"
signoff-tmu signoff-tmu32 signoff-tmu39: signoff-%:
	@mkdir -p build && rm -f $(SIGNOFF_FAILED).$*
	$(MAKE) --no-print-directory DESIGN=$* signoff-design || echo "$* failed" > $(SIGNOFF_FAILED).$*

# One product's sign-off: its layout and views, the sign-off command on each of its configurations, and
# the project's checks. The sign-off runs stay off the line of the recursive make, which make -n would run.
ifeq ($(DESIGN),tmu)
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_1GHZ)
SIGNOFF_LAYOUTS := finish release-1.2-layout views
PROJECT_CHECKS := check-floorplan utilization backend-checks hold-buffers equivalence-final equivalence-release-1.2 \
    release-1.3-netlist scan-enable-paths scan-enable-paths-self-test
else ifeq ($(DESIGN),tmu39)
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_1GHZ)
SIGNOFF_LAYOUTS := finish views
PROJECT_CHECKS := check-floorplan utilization backend-checks hold-buffers equivalence-final release-1.3-netlist \
    scan-enable-paths scan-enable-paths-self-test
else
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG)
SIGNOFF_LAYOUTS := finish views
PROJECT_CHECKS := check-floorplan utilization backend-checks hold-buffers equivalence-final \
    scan-enable-paths scan-enable-paths-self-test
endif
DESIGN_FAILED := $(BUILD)/signoff.failed
signoff-design: $(SIGNOFF_LAYOUTS)
	rm -f $(DESIGN_FAILED)
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "$$config" >> $(DESIGN_FAILED); \
	done
	$(MAKE) -k $(PROJECT_CHECKS) || echo "project checks of $(DESIGN)" >> $(DESIGN_FAILED)
	@! test -e $(DESIGN_FAILED) || { echo "signoff: $(DESIGN) failed: `cat $(DESIGN_FAILED) | tr '\n' ' '`"; exit 1; }

# Paths from scan_en in shift mode at each corner
# A report for the run records, whose slacks the sign-off timing judges. It fails when the constraints
# leave scan_en no timed end. PARASITICS=FOLDER reads the SS, TT and FF SPEF files of a sign-off run in
# place of the flow's extraction.
SCAN_ENABLE_SDC ?= constraints/shift.sdc
scan-enable-paths: finish
	for corner in slow typical fast; do \
	    tag=`echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'`; \
	    BUILD_DIR=$(LAYOUT) CORNER=$$corner SCAN_SDC=$(SCAN_ENABLE_SDC) \
	        CHECK_SPEF=$(if $(PARASITICS),$(PARASITICS)/$$tag.spef) $(CHECK_TCL) scripts/scan_enable_paths.tcl \
	        > $(LAYOUT)/scan_enable_paths_$$corner.txt 2>&1; \
	    status=$$?; grep "^scan_enable_paths:" $(LAYOUT)/scan_enable_paths_$$corner.txt; test $$status -eq 0 || exit 1; \
	done

# The scan_en report seen to fail on shift constraints that hold the pin
scan-enable-paths-self-test: finish
	! BUILD_DIR=$(LAYOUT) CORNER=fast SCAN_SDC=tests/cases/shift_scan_enable_held.sdc $(CHECK_TCL) \
	    scripts/scan_enable_paths.tcl > $(LAYOUT)/scan_enable_paths_self_test.txt 2>&1
	grep "^scan_enable_paths: FAIL: scan_en is timed for no setup or hold" $(LAYOUT)/scan_enable_paths_self_test.txt

# Release 1.3's synthesized netlist, which later commits of the RTL leave as it was
# Synthesis at the default of 39 entries must give the netlist of release 1.3's layout bit for bit.
RELEASE_1_3_SYNTH_SHA256 := 748a4c936fb40e4633a278cda6a5af6b804def64160beb125cc72ea3ffd9823c
release-1.3-netlist: synth
	@echo "$(RELEASE_1_3_SYNTH_SHA256)  $(BUILD)/synth/tmu.v" | sha256sum --check \
	    || { echo "release-1.3-netlist: the synthesized netlist differs from release 1.3's"; exit 1; }

# Every check of a landing, with a count of those that passed
ci:
	scripts/ci.sh function,function-tmu32,function-tmu39 ci-flow,ci-flow-tmu32,ci-flow-tmu39

# The 1 GHz grade's limits, design file, configuration and constraints against the 850 MHz ones, and the
# check seen to fail on damaged copies
check-grades:
	$(PYTHON) scripts/check_grades.py
	$(PYTHON) scripts/check_grades.py --self-test

# Flow checks run on every landing, for release 1.3 and for the derivative
# The 1 GHz grade's checks belong to release 1.3 alone.
ci-flow-tmu32:
	$(MAKE) DESIGN=tmu32 ci-flow
ci-flow-tmu39:
	$(MAKE) DESIGN=tmu39 ci-flow
ci-flow:
	$(if $(filter tmu,$(DESIGN)),$(MAKE) check-grades)
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) utilization
	$(MAKE) listed-miss-self-test
	$(MAKE) equivalence
	$(MAKE) early

# Views against each other, the DEF, the pin order and the RTL
check-views: views
	$(PYTHON) scripts/check_views.py --views $(LAYOUT)/views --def $(LAYOUT)/final.def --modes $(VIEW_MODES)

# Each view check seen to fail on a damaged copy of the views, and the comparison of the timing models
# of the two clock periods seen to fail on a changed model
check-views-self-test: views
	$(PYTHON) scripts/check_views.py --views $(LAYOUT)/views --def $(LAYOUT)/final.def --modes $(VIEW_MODES) \
	    --self-test --work $(LAYOUT)
	$(PYTHON) scripts/compare_liberty.py --views $(LAYOUT)/views --other $(LAYOUT)/period_check --self-test --work $(LAYOUT)

# Release: the checked views packed into the build, and the text views and manifest into the repository
# Earlier releases stay in the repository as they were delivered. A release on an earlier release's
# layout may differ from it only in the mended views: the shift constraints, which time scan_en, and the
# timing models with their check, which carry its arcs.
RELEASE_DIR := release/$(RELEASE_VERSION)
RELEASE_MENDED := tmu_shift.sdc tmu_slow.lib tmu_typical.lib tmu_fast.lib tmu_timing_model_check.txt
release: check-views equivalence-final
	$(PYTHON) scripts/release.py --views $(LAYOUT)/views --out $(LAYOUT)/release --commit $(RELEASE_DIR) \
	    --version $(RELEASE_VERSION) --modes $(VIEW_MODES) $(if $(RELEASE_LAYOUT_OF),--layout-of $(RELEASE_LAYOUT_OF) \
	    --mended $(RELEASE_MENDED))

# Layout of release 1.0, rebuilt from its own commit in a build folder of its own
# The sources are taken from the commit, not from the working tree, so the DEF does not move with later
# changes to the flow. The stages keep their content stamps, so a second call redoes nothing.
RELEASE_1_0_COMMIT := fa7df5e
RELEASE_1_0_BUILD := build/release-1.0
release-1.0-layout:
	@echo "release-1.0-layout: sources of commit $(RELEASE_1_0_COMMIT) in $(RELEASE_1_0_BUILD)/src"
	rm -rf $(RELEASE_1_0_BUILD)/src
	mkdir -p $(RELEASE_1_0_BUILD)/src
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_BUILD)/src
	$(MAKE) -C $(RELEASE_1_0_BUILD)/src finish BUILD=../tmu FLOW_HOME=$(FLOW_HOME)
	@echo "release-1.0-layout: $(RELEASE_1_0_BUILD)/tmu/final.def"
	@sha256sum $(RELEASE_1_0_BUILD)/tmu/final.def

# Layout of release 1.1, the start of release 1.2's metal-only patch, rebuilt from its own commit
# The rebuilt DEF must equal the one that was signed off at both grades.
RELEASE_1_1_COMMIT := 28510fe
RELEASE_1_1_BUILD := build/release-1.1
RELEASE_1_1_DEF_SHA256 := cd471618ab21312988a1fd7b0a08690a8f4204ad5a4ab80297343bb663c6bfb3
release-1.1-layout:
	@echo "release-1.1-layout: sources of commit $(RELEASE_1_1_COMMIT) in $(RELEASE_1_1_BUILD)/src"
	rm -rf $(RELEASE_1_1_BUILD)/src
	mkdir -p $(RELEASE_1_1_BUILD)/src
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_BUILD)/src
	$(MAKE) -C $(RELEASE_1_1_BUILD)/src finish BUILD=../tmu FLOW_HOME=$(FLOW_HOME)
	@echo "release-1.1-layout: $(RELEASE_1_1_BUILD)/tmu/final.def"
	@echo "$(RELEASE_1_1_DEF_SHA256)  $(RELEASE_1_1_BUILD)/tmu/final.def" | sha256sum --check \
	    || { echo "release-1.1-layout: the DEF differs from the signed-off one"; exit 1; }

# Layout of release 1.2, the frozen start of release 1.3: release 1.1's layout with the metal-only patch
# The patched DEF must equal the one that was signed off at both grades.
RELEASE_1_2_BUILD := build/release-1.2
RELEASE_1_2_LAYOUT := $(RELEASE_1_2_BUILD)/tmu
RELEASE_1_2_DEF_SHA256 := 83a3896e172dd294a56a16d50c93fb6711e9841095824a4ee1b4e90b290a55de
PATCH_FILE := flow/patch_1.2.txt
release-1.2-layout: patch
	@echo "release-1.2-layout: $(RELEASE_1_2_LAYOUT)/final.def"
	@echo "$(RELEASE_1_2_DEF_SHA256)  $(RELEASE_1_2_LAYOUT)/final.def" | sha256sum --check \
	    || { echo "release-1.2-layout: the DEF differs from the signed-off one"; exit 1; }

# RTL of release 1.2, taken from its freeze commit into the build
RELEASE_1_2_RTL_COMMIT := 9f00acc
RELEASE_1_2_RTL := $(RELEASE_1_2_BUILD)/rtl-src
release-1.2-rtl:
	rm -rf $(RELEASE_1_2_RTL) && mkdir -p $(RELEASE_1_2_RTL)
	git archive $(RELEASE_1_2_RTL_COMMIT) rtl | tar -x -C $(RELEASE_1_2_RTL)
	@echo "release-1.2-rtl: rtl/ of commit $(RELEASE_1_2_RTL_COMMIT) in $(RELEASE_1_2_RTL)"

# The new layout's final netlist against release 1.2's RTL, by the sign-off command's rtl check
equivalence-release-1.2: release-1.2-rtl finish
	signoff run signoff/tmu_rtl_1.2.toml --only rtl -j 2 --out build/signoff-rtl-1.2

# RTL and bench of release 1.2 as a change to release 1.1's
# eco/release-1.2.diff holds the change as a patch on the release commit's rtl/ and tb/. eco-sources
# applies it to a copy of those and checks that the copy equals release 1.2's rtl/ and tb/, those of
# commit b501f6e, on which the release run r24 ran. eco-diff writes it again from the two commits.
ECO_DIFF := eco/release-1.2.diff
ECO_SOURCES := $(RELEASE_1_2_BUILD)/src
RELEASE_1_2_COMMIT := b501f6e
eco-sources:
	rm -rf $(ECO_SOURCES) $(ECO_SOURCES)-release && mkdir -p $(ECO_SOURCES) $(ECO_SOURCES)-release
	git archive $(RELEASE_1_1_COMMIT) rtl tb | tar -x -C $(ECO_SOURCES)
	git archive $(RELEASE_1_2_COMMIT) rtl tb | tar -x -C $(ECO_SOURCES)-release
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_DIFF)
	diff -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)-release/rtl && diff -r $(ECO_SOURCES)/tb $(ECO_SOURCES)-release/tb
	@echo "eco-sources: release $(RELEASE_1_1_COMMIT) with $(ECO_DIFF) equals the rtl/ and tb/ of $(RELEASE_1_2_COMMIT)"
eco-diff:
	{ echo "Release 1.2 change to the RTL and bench of release 1.1 ($(RELEASE_1_1_COMMIT)), for patch -p1."; \
	  echo "Generated by make eco-diff with git diff. Do not edit."; echo; \
	  git diff $(RELEASE_1_1_COMMIT) $(RELEASE_1_2_COMMIT) -- rtl tb; } > $(ECO_DIFF)

# Power by unit and by kind of cell of two sign-off runs, from their power/instances.tsv
# Give each file and the name of its run: make power-table BEFORE=FILE BEFORE_RUN=r24 AFTER=FILE AFTER_RUN=r25
power-table:
	@test -n "$(BEFORE)" -a -n "$(AFTER)" -a -n "$(BEFORE_RUN)" -a -n "$(AFTER_RUN)" \
	    || { echo "power-table: give BEFORE, BEFORE_RUN, AFTER and AFTER_RUN"; exit 1; }
	$(PYTHON) scripts/power_table.py $(BEFORE) $(AFTER) --before-run $(BEFORE_RUN) --after-run $(AFTER_RUN)

# The power table seen to fail on a file with a malformed line
power-table-self-test:
	@mkdir -p build
	! $(PYTHON) scripts/power_table.py tests/cases/power_instances_bad.tsv tests/cases/power_instances_bad.tsv \
	    --before-run bad --after-run bad > build/power_table_self_test.log 2>&1
	grep "^power_table: FAIL: .*line 3 has 4 fields" build/power_table_self_test.log

clean:
	rm -rf $(BUILD)

include tools/tools.mk
include tools/backend.mk
