# ----------------------------------------------------------------------------
# Makefile
# Build of both parts from RTL to layout
# ----------------------------------------------------------------------------
#
# Each stage keeps its database under build/PART and is redone only when the
# content of its inputs changes: a stage's stamp carries a hash of its inputs
# and of the stage before it.

include tools/tools.mk
include tools/layout.mk
include tools/occ.mk
include tools/bench.mk
include tools/checks.mk
include mk/checks.mk
include mk/release.mk
include mk/bench_faults.mk
include mk/mutant_tests.mk
include flow/signoff_libraries.mk

FLOW_HOME         ?= /opt/orfs/flow
export FLOW_HOME

# ============================================================================
# Parts
# ============================================================================

# scafell_tce keeps 128 samples of history a channel and scafell_tce_h256
# 256. Each part has its own design description, flow settings, sign-off
# configurations and build folder.
PARTS             := scafell_tce scafell_tce_h256
PART              ?= scafell_tce
export PART
$(if $(filter $(PART),$(PARTS)),,$(error PART must be one of $(PARTS), not '$(PART)'))

PART_SUFFIX       := $(patsubst scafell_tce%,%,$(PART))
DESIGN_FILE       := design$(PART_SUFFIX).json
DESIGN_STEM       := $(basename $(DESIGN_FILE))
FLOW_CONFIG       := flow/config$(PART_SUFFIX).mk
CHECK_FLOW_CONFIG := $(FLOW_CONFIG)

# Speed grade of the layout, which the constraints read: 1100 builds for the
# 1.1 GHz part, whose layout also serves the 1.0 GHz part.
GRADE             ?= 1100
export GRADE
BUILD             ?= build/$(PART)
STAMPS            := $(BUILD)/stamps
LAYOUT            := $(BUILD)/layout
RESULTS           := $(LAYOUT)/results/asap7/$(PART)/base
LAYOUT_LOGS       := $(LAYOUT)/logs/asap7/$(PART)/base
SYNTH_NETLIST     := $(BUILD)/synth/$(PART).v

.PHONY: all synth floorplan place cts hold grt route eco gds signoff signoff-part check-floorplan early equivalence clean \
        empty-sites bench bench-signoff flag-unit occ-sim ci-steps pictures views views-readback check docs
all: place

# ============================================================================
# Inputs and hashes
# ============================================================================

# RTL from the part's design description, without the macros' behavioural
# models.
RTL_FILES         ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN_FILE)"))["files"] if not f.startswith("rtl/macros/")))' 2>/dev/null)

hash_of            = $(shell (echo $(1); cat $(1)) 2>/dev/null | sha256sum | cut -c1-16)
chain_of           = $(shell echo $(1) $(call hash_of,$(2)) | sha256sum | cut -c1-16)

# The text of this Makefile that a stage runs: its own rule, and for the
# floorplan also the layout settings. Edits elsewhere in the file rebuild
# nothing.
rule_of            = $(shell sed -n '/^$$(STAMPS)\/$(1)\.%:/,/^$$/p' Makefile | sha256sum | cut -c1-16)
LAYOUT_SETTINGS_KEY := $(shell sed -n '/^\# Layout flow$$/,/^\# Stages$$/p' Makefile | sha256sum | cut -c1-16)

SYNTH_INPUTS      := $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS  := $(sort flow/config.mk $(FLOW_CONFIG)) flow/set_rc.tcl flow/pins.tcl flow/macro_place.tcl \
                     flow/pdn.tcl flow/clock_slots.tcl flow/scan_swap.tcl flow/clock_paths.tcl
PLACE_INPUTS      := flow/scan_stitch.tcl flow/spare_cells.tcl flow/report_place.tcl tools/scan_enable_tree.tcl \
                     tools/layout.mk
CTS_INPUTS        := flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl tools/layout.mk
HOLD_INPUTS       := flow/cts_hold.tcl tools/layout.mk
GRT_INPUTS        := flow/pre_global_route.tcl
ROUTE_INPUTS      := flow/pre_global_route.tcl
ECO_INPUTS        := flow/eco.tcl flow/extract.tcl flow/write_mode_sdc.tcl tools/layout.mk

SYNTH_KEY         := $(call chain_of,$(call rule_of,synth) $(GRADE),$(SYNTH_INPUTS))
FLOORPLAN_KEY     := $(call chain_of,$(SYNTH_KEY) $(LAYOUT_SETTINGS_KEY) $(call rule_of,floorplan) $(MACRO_ARRANGEMENT),$(FLOORPLAN_INPUTS))
PLACE_KEY         := $(call chain_of,$(FLOORPLAN_KEY) $(call rule_of,place),$(PLACE_INPUTS))
CTS_KEY           := $(call chain_of,$(PLACE_KEY) $(call rule_of,cts),$(CTS_INPUTS))
HOLD_KEY          := $(call chain_of,$(CTS_KEY) $(call rule_of,hold),$(HOLD_INPUTS))
GRT_KEY           := $(call chain_of,$(HOLD_KEY) $(call rule_of,grt),$(GRT_INPUTS))
ROUTE_KEY         := $(call chain_of,$(HOLD_KEY) $(call rule_of,route),$(ROUTE_INPUTS))
ECO_KEY           := $(call chain_of,$(ROUTE_KEY) $(call rule_of,eco),$(ECO_INPUTS))
GDS_KEY           := $(call chain_of,$(ECO_KEY) $(call rule_of,gds),)

# ============================================================================
# Layout flow
# ============================================================================

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin; scan flops and clock gates stay usable.
DONT_USE          := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

LAYOUT_RUN         = $(LAYOUT_MAKE) DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
                     PROJECT_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(LAYOUT) \
                     SYNTH_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) \
                     DONT_USE_CELLS="$(DONT_USE)" SCAN_CHAINS=$(CURDIR)/$(BUILD)/scan_chains.txt \
                     REGFILE_LEF=$(CURDIR)/$(REGFILE_LEF) \
                     $(LAYOUT_SETTINGS)

# The register file's LEF with its M4 obstruction widened west to its pins.
REGFILE_LEF       := $(BUILD)/macros/fakeregfile_128x64.lef

$(REGFILE_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	sed '/^  OBS/,/^  END/{/LAYER M4/{n;s/RECT 0\.1 0 /RECT 0 0 /}}' $< > $@.tmp
	grep -A1 'LAYER M4' $@.tmp | tail -1 | grep -q 'RECT 0 0 ' || { echo "$<: M4 obstruction not found"; exit 1; }
	mv $@.tmp $@

# ============================================================================
# Stages
# ============================================================================

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
cts: $(STAMPS)/cts.$(CTS_KEY)
hold: $(STAMPS)/hold.$(HOLD_KEY)
grt: $(STAMPS)/grt.$(GRT_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
eco: $(STAMPS)/eco.$(ECO_KEY)
gds: $(STAMPS)/gds.$(GDS_KEY)

$(STAMPS)/synth.%:
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -f $(STAMPS)/synth.*
	mkdir -p $(BUILD)/synth $(STAMPS)
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) $(SYNTH_NETLIST) constraints/func.sdc $(BUILD)/synth/stages $(RTL_FILES) \
	    > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	touch $@

$(STAMPS)/floorplan.%: $(STAMPS)/synth.$(SYNTH_KEY) $(REGFILE_LEF)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/hold.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/gds.*
	rm -rf $(LAYOUT)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_RUN) do-1_synth do-floorplan
	$(call check_dropped_groups,$(LAYOUT_LOGS)/1_*.log $(LAYOUT_LOGS)/2_*.log)
	touch $@

$(STAMPS)/place.%: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/hold.* $(STAMPS)/route.* $(STAMPS)/gds.*
	$(LAYOUT_RUN) do-place
	$(call check_dropped_groups,$(LAYOUT_LOGS)/3_*.log)
	DATABASE=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def $(LAYOUT_TCL) flow/write_def.tcl
	touch $@

$(STAMPS)/cts.%: $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(STAMPS)/hold.* $(STAMPS)/route.* $(STAMPS)/gds.*
	$(LAYOUT_RUN) do-4_1_cts
	$(call check_dropped_groups,$(LAYOUT_LOGS)/4_1_cts.log)
	touch $@

# Hold repair at FF after the tree, in a session that holds the FF Liberty
# alone. The tree stage's database stays as it was, and the route stage reads
# the result as 4_cts.odb.
$(STAMPS)/hold.%: $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/hold.* $(STAMPS)/route.* $(STAMPS)/gds.* $(RESULTS)/4_2_hold.odb
	$(LAYOUT_RUN) LAYOUT_CORNER=fast RUN_SCRIPT=$(CURDIR)/flow/cts_hold.tcl RUN_LOG_NAME_STEM=4_2_hold run
	$(call check_dropped_groups,$(LAYOUT_LOGS)/4_2_hold.log)
	cp $(RESULTS)/4_2_hold.odb $(RESULTS)/4_cts.odb
	DATABASE=$(RESULTS)/4_cts.odb DEF=$(RESULTS)/4_cts.def $(LAYOUT_TCL) flow/write_def.tcl
	touch $@

# Global routing alone, for trials judged at that stage. The route stage runs
# it again.
$(STAMPS)/grt.%: $(STAMPS)/hold.$(HOLD_KEY)
	rm -f $(STAMPS)/grt.*
	$(LAYOUT_RUN) do-5_1_grt
	$(call check_dropped_groups,$(LAYOUT_LOGS)/5_1_grt.log)
	touch $@

$(STAMPS)/route.%: $(STAMPS)/hold.$(HOLD_KEY)
	rm -f $(STAMPS)/route.* $(STAMPS)/gds.*
	$(LAYOUT_RUN) do-route
	$(call check_dropped_groups,$(LAYOUT_LOGS)/5_1_grt.log $(LAYOUT_LOGS)/5_2_route.log $(LAYOUT_LOGS)/5_3_fillcell.log)
	touch $@

# Timing repair on the extracted routed layout and an incremental route, in
# two sessions of one corner each: hold at FF, then setup at SS. Each mode's
# constraints are written at each corner in a session of their own. The
# routed database keeps its name 5_3_fillcell.odb, and the finish stage reads
# the result as 5_route.odb.
$(STAMPS)/eco.%: $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/eco.* $(STAMPS)/gds.* $(RESULTS)/5_4_eco* $(LAYOUT_LOGS)/5_4_eco*
	mkdir -p $(LAYOUT_LOGS)
	DATABASE=$(RESULTS)/5_3_fillcell.odb RCX_RULES="$(call flow_setting,RCX_RULES)" \
	    SPEF=$(RESULTS)/5_4_eco.routed.spef $(LAYOUT_TCL) flow/extract.tcl > $(LAYOUT_LOGS)/5_4_eco_extract.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/5_4_eco_extract.log; exit 1; }
	@for corner in fast slow; do \
	    case $$corner in slow) libs="$(SIGNOFF_SLOW_LIBS)" ;; fast) libs="$(SIGNOFF_FAST_LIBS)" ;; esac; \
	    for mode in func shift capture; do \
	        echo "eco: constraints of $$mode mode at the $$corner corner"; \
	        log=$(LAYOUT_LOGS)/5_4_eco_$$mode.$$corner.sdc.log; \
	        DATABASE=$(RESULTS)/5_3_fillcell.odb MODE=$$mode CORNER=$$corner LIBS="$$libs" \
	            SPEF=$(RESULTS)/5_4_eco.routed.spef OUTPUT=$(RESULTS)/5_4_eco.$$mode.$$corner.sdc \
	            $(LAYOUT_TCL) flow/write_mode_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	$(LAYOUT_RUN) LAYOUT_CORNER=fast ECO_CORNER=fast ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_fast \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_fast run
	$(LAYOUT_RUN) LAYOUT_CORNER=slow ECO_CORNER=slow ECO_INPUT=5_4_eco_fast.odb ECO_OUTPUT=5_4_eco_slow \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_slow run
	$(call check_dropped_groups,$(LAYOUT_LOGS)/5_4_eco_*.log)
	cp $(RESULTS)/5_4_eco_slow.odb $(RESULTS)/5_route.odb
	touch $@

$(STAMPS)/gds.%: $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/gds.*
	$(LAYOUT_RUN) do-finish do-gds
	$(call check_dropped_groups,$(LAYOUT_LOGS)/6_*.log)
	touch $@

# ============================================================================
# Checks
# ============================================================================

check-floorplan: place
	DATABASE=$(RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_CONFIG) LIMITS=signoff/$(PART)_1100.limits.toml \
	    $(LAYOUT_TCL) scripts/check_floorplan.tcl

# Constraints and taps of the placed design in every mode and corner, at the
# 1.1 GHz grade that the layout is built for
early: place $(BUILD)/$(DESIGN_STEM).1100.json
	signoff run signoff/$(PART)_1100.toml -D build=$(BUILD) --early $(RESULTS)/3_place.def \
	    --out build/signoff/$(PART)/early

# The placed netlist against the RTL. The layout's scan outputs and tap
# cells are taken off a scratch copy first.
EQUIVALENCE       := $(shell realpath -m $(BUILD))/equivalence

equivalence: place
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/inputs
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE)/inputs/stages
	$(REFERENCE) $(EQUIVALENCE)/inputs/reference.v $(RTL_FILES)
	DATABASE=$(RESULTS)/3_place.odb NETLIST=$(EQUIVALENCE)/inputs/netlist.v \
	    $(LAYOUT_TCL) flow/write_netlist.tcl
	echo "$$EQUIVALENCE_JOB" > $(EQUIVALENCE)/job.yaml
	cd $(EQUIVALENCE) && $(PROVE_EQUIVALENT)

# The design description of each grade, with the grade's clocks for the
# bench: design.1100.json from design.json, design_h256.1100.json from
# design_h256.json.
$(BUILD)/$(DESIGN_STEM).%.json: $(DESIGN_FILE) scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $(DESIGN_FILE) $* $@

# ============================================================================
# Sign-off
# ============================================================================

# Sign-off of one part at both speed grades: the sign-off command with each
# grade's limits, constraints and bench clocks, the clock trees in every
# mode and corner at each grade, the cell mix, the empty sites, and every
# own check at each grade's clocks. Each step runs after a failure of
# another, and the target fails at the end, also where a grade is only open.
# SIGNOFF_FLAGS=--record writes each grade's figures to runs/signoff.csv.
SIGNOFF_GRADES    := 1100 1000
SIGNOFF_FLAGS     ?=
signoff_config     = signoff/$(PART)$(if $(filter 1100,$(1)),_1100).toml
PART_CHECKS       := build/checks/$(PART)

signoff-part: gds $(BUILD)/$(DESIGN_STEM).1100.json
	@failed=""; open=""; \
	for grade in $(SIGNOFF_GRADES); do \
	    case $$grade in 1100) config=$(call signoff_config,1100) ;; *) config=$(call signoff_config,1000) ;; esac; \
	    echo "signoff: $$config (grade $$grade)"; \
	    signoff run $$config -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off-$$grade"; \
	    report=build/signoff/$$(basename $$config .toml)/report.json; \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report) \
	        || failed="$$failed verdict-$$grade"; \
	    [ "$$verdict" = PASS ] || open="$$open $$grade:$$verdict"; \
	    $(MAKE) --no-print-directory clock-tree-all GRADE=$$grade DB=$(RESULTS)/6_final.def SPEF=$(RESULTS)/6_final.spef \
	        CLOCK_TREE_LOGS=$(PART_CHECKS)/clock_tree_$$grade || failed="$$failed clock-tree-all-$$grade"; \
	    $(MAKE) --no-print-directory own-checks GRADE=$$grade CHECK_RESULTS=$(RESULTS) SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	        OWN_CHECK_LOGS=$(PART_CHECKS)/own_$$grade || failed="$$failed own-checks-$$grade"; \
	done; \
	$(MAKE) --no-print-directory cell-mix PLACED_DB=$(RESULTS)/6_final.def || failed="$$failed cell-mix"; \
	$(MAKE) --no-print-directory empty-sites CHECK_RESULTS=$(RESULTS) || failed="$$failed empty-sites"; \
	if [ -n "$$failed" ]; then echo "signoff: $(PART) FAIL in$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: $(PART) every own check passed; not signed off at$$open (signoff/pending)"; exit 1; fi; \
	echo "signoff: $(PART) SIGNOFF PASS and every own check passed at both grades"

# A target of both parts, each in its own build folder with its own log in
# build/parts. Side by side, each part's lines carry its name. A failed part
# never stops the other, and the target fails at the end if either failed.
# Arguments: target, IN_TURN to run the parts one after the other, and make
# variables for each part's run.
PART_LOGS         := build/parts

define both_parts
	@mkdir -p $(PART_LOGS); \
	rm -f $(PART_LOGS)/$(1).*.status; \
	start=$$(date +%s); \
	for part in $(PARTS); do \
	    log=$(PART_LOGS)/$(1).$$part; \
	    if [ "$(2)" = IN_TURN ]; then \
	        { $(MAKE) --no-print-directory $(1) PART=$$part BUILD=build/$$part $(3); echo $$? > $$log.status; } 2>&1 \
	            | tee $$log.log; \
	    else \
	        { { $(MAKE) --no-print-directory $(1) PART=$$part BUILD=build/$$part $(3); echo $$? > $$log.status; } 2>&1 \
	            | tee $$log.log | sed -u "s/^/$$part: /"; } & \
	    fi; \
	done; \
	wait; \
	failed=""; \
	for part in $(PARTS); do \
	    [ "$$(cat $(PART_LOGS)/$(1).$$part.status 2>/dev/null)" = 0 ] || failed="$$failed $$part"; \
	done; \
	echo "$(1): both parts took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL in$$failed"; exit 1; fi; \
	echo "$(1): passed for both parts"
endef

# A whole sign-off can take 36 GB, so SIGNOFF_PARTS_IN_TURN=1 runs the parts
# one after the other, each with every thread. Side by side they share
# THREADS.
SIGNOFF_PARTS_IN_TURN ?=
SIGNOFF_PART_THREADS   = $(if $(SIGNOFF_PARTS_IN_TURN),$(THREADS),$(shell echo $$(( ($(THREADS) + 1) / 2 ))))

signoff:
	$(call both_parts,signoff-part,$(if $(SIGNOFF_PARTS_IN_TURN),IN_TURN),THREADS=$(SIGNOFF_PART_THREADS))

# ============================================================================
# Hand-off views
# ============================================================================

include mk/views.mk

# ============================================================================
# Pictures
# ============================================================================

# The placed and the routed layout, drawn from the DEF and cut to 32 colours
# to keep each file small, the labelled floorplan of the routed layout and
# the routed layout with its spare cell groups framed.
PICTURES          := $(BUILD)/pictures
PYTHON_EXE        ?= python3

pictures: gds
	mkdir -p $(PICTURES)
	lefs="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)"; \
	for stage in 3_place 6_final; do \
	    QT_QPA_PLATFORM=offscreen LEFS="$$lefs" DEF=$(RESULTS)/$$stage.def WIDTH=700 \
	        PICTURE=$(PICTURES)/$$stage.png openroad -exit -no_init -threads $(THREADS) flow/picture.tcl \
	        > $(PICTURES)/$$stage.log 2>&1 || { tail -5 $(PICTURES)/$$stage.log; exit 1; }; \
	    convert $(PICTURES)/$$stage.png -colors 32 $(PICTURES)/$${stage}_small.png || exit 1; \
	done; \
	LEFS="$$lefs" DEF=$(RESULTS)/6_final.def WIDTH=700 PICTURE=$(PICTURES)/floorplan.png \
	    $(PYTHON_EXE) flow/floorplan_picture.py > $(PICTURES)/floorplan.log 2>&1 \
	    || { tail -5 $(PICTURES)/floorplan.log; exit 1; }; \
	LEFS="$$lefs" DEF=$(RESULTS)/6_final.def WIDTH=700 PICTURE=$(PICTURES)/spares.png \
	    $(PYTHON_EXE) flow/spare_picture.py > $(PICTURES)/spares.log 2>&1 \
	    || { tail -5 $(PICTURES)/spares.log; exit 1; }; \
	convert $(PICTURES)/spares.png -colors 32 $(PICTURES)/spares_small.png

# ============================================================================
# Power breakdown
# ============================================================================

# Workload power of a final layout by group and by unit, read with the
# activity, parasitics, port loads and macro views of sign-off's power check
# on the same layout: POWER_SIGNOFF is the folder of a sign-off run with that
# check, at the grade of GRADE. The groups must add up to its power_mw.
POWER_SIGNOFF     ?= build/signoff/$(PART)$(if $(filter 1100,$(GRADE)),_1100)
POWER_LAYOUT      ?= $(RESULTS)/6_final.def
POWER_SPEF        ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_ACTIVITY    ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_OUT         ?= $(BUILD)/power
POWER_CLOCKS      := $(shell python3 scripts/grade_design.py $(DESIGN_FILE) $(GRADE) /dev/stdout 2>/dev/null | python3 -c 'import json, sys; print(" ".join("%s %s" % (c["port"], c["period_ns"]) for c in json.load(sys.stdin)["clocks"]))' 2>/dev/null)
POWER_MACRO_MW    := $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1 \2/p' signoff/$(PART).limits.toml)

.PHONY: power-breakdown
power-breakdown:
	@test -n "$(POWER_CLOCKS)" || { echo "power-breakdown: $(DESIGN_FILE) gives no clocks"; exit 1; }
	@test -n "$(POWER_MACRO_MW)" || { echo "power-breakdown: the limits give no macro allowance"; exit 1; }
	mkdir -p $(POWER_OUT)
	LAYOUT=$(POWER_LAYOUT) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) \
	    LEFS="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
	    LIBS="$(call signoff_cells,TT) $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)" \
	    PORTS_SDC=$(POWER_SIGNOFF)/power/ports.sdc SIGNOFF_REPORT=$(POWER_SIGNOFF)/report.json \
	    CLOCKS="$(POWER_CLOCKS)" MACRO_MW="$(POWER_MACRO_MW)" OUTPUT=$(POWER_OUT) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/power_breakdown.tcl \
	    > $(POWER_OUT)/power_breakdown.log 2>&1 || { tail -5 $(POWER_OUT)/power_breakdown.log; exit 1; }
	@cat $(POWER_OUT)/breakdown.txt

# ============================================================================
# Simulation
# ============================================================================

# Every run of the top-level testbench on the RTL.
bench:
	scripts/run_bench.sh all

# The sign-off command's own view of the part's design and bench at both
# grades' clocks, with coverage and mutants at each grade.
bench-signoff: $(BUILD)/$(DESIGN_STEM).1100.json
	signoff run signoff/$(PART).toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	    -j $(THREADS) --out build/signoff/$(PART)/bench_1000
	signoff run signoff/$(PART)_1100.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants \
	    -j $(THREADS) --out build/signoff/$(PART)/bench_1100

occ-sim:
	scripts/occ_sim.sh rtl

# The cycle-exact unit testbench of the Trigger pin seen flag
flag-unit:
	tests/unit/run_trigger_flag_tb.sh

# ============================================================================
# Landing checks
# ============================================================================

# The steps that .ci/run calls, one make target each, in order. A step
# named TARGET-parts runs TARGET for both parts side by side.
CI_STEPS          := docs bench-signoff-parts flag-unit occ-sim reset-xcheck place-parts check-floorplan-parts \
                     equivalence-parts early-parts

%-parts:
	$(call both_parts,$*,,)

ci-steps:
	@echo $(CI_STEPS)

# Every landing step in turn, each going ahead after a failure.
check:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every document parses without a warning.
docs:
	@for file in README.rst doc/*.rst runs/*.rst tools/README.rst; do \
	    python3 -m docutils --halt=warning $$file /dev/null || { echo "docs: $$file"; exit 1; }; \
	done; \
	echo "docs: every document parses"


clean:
	rm -rf $(BUILD)
