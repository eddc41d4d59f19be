# =============================================================================
# eco1.mk    Functional ECO on the release layout
# =============================================================================
#
# The release database stays as the Makefile builds it. The ECO copies
# the RTL and the testbench, applies the patches in eco/, synthesizes the
# copy, and changes a copy of the routed release database: the cones of the
# changed registers go in, dead gates go out, only new cells are placed, and
# timing is repaired and routed incrementally. Each stage is redone when the
# content of its inputs changes.

include tools/eco.mk

ECO_BUILD          := $(BUILD)/eco1
ECO_SOURCE         := $(ECO_BUILD)/source
ECO_STAMPS         := $(ECO_BUILD)/stamps
ECO_LAYOUT         := $(ECO_BUILD)/layout
ECO_RESULTS        := $(ECO_LAYOUT)/results/asap7/scafell_tce/base
ECO_LOGS           := $(ECO_LAYOUT)/logs/asap7/scafell_tce/base
ECO_CHAINS         := $(ECO_BUILD)/scan_chains.txt

ECO_PATCHES        := $(sort $(wildcard eco/*.patch))
ECO_COPIED         := rtl tb model tests design.json scripts/run_bench.sh
ECO_RTL_FILES       = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

eco_rule_of         = $(shell sed -n '/^$$(ECO_STAMPS)\/$(1)\.%:/,/^$$/p' mk/eco1.mk | sha256sum | cut -c1-16)

ECO_SOURCE_KEY     := $(call chain_of,$(call eco_rule_of,source),$(ECO_PATCHES) $(shell find $(filter-out design.json scripts/run_bench.sh,$(ECO_COPIED)) -type f | sort) design.json scripts/run_bench.sh)
ECO_SYNTH_KEY      := $(call chain_of,$(ECO_SOURCE_KEY) $(call eco_rule_of,synth),tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc))
ECO_PATCH_KEY      := $(call chain_of,$(ECO_SYNTH_KEY) $(GDS_KEY) $(call eco_rule_of,patch),flow/eco_patch.py flow/signoff_libraries.mk)
ECO_APPLY_KEY      := $(call chain_of,$(ECO_PATCH_KEY) $(call eco_rule_of,apply),flow/eco_apply.tcl)
ECO_TIMING_KEY     := $(call chain_of,$(ECO_APPLY_KEY) $(call eco_rule_of,timing) $(ECO_HOLD_MARGIN),flow/eco_timing.tcl flow/extract.tcl flow/write_mode_sdc.tcl tools/layout.mk tools/eco.mk)
ECO_GDS_KEY        := $(call chain_of,$(ECO_TIMING_KEY) $(call eco_rule_of,gds),)

# The layout flow on the ECO's folder, with sign-off's Liberty at both
# corners in place of the platform's list
ECO_LAYOUT_RUN      = $(LAYOUT_RUN) WORK_HOME=$(CURDIR)/$(ECO_LAYOUT) SCAN_CHAINS=$(CURDIR)/$(ECO_CHAINS) \
                      SLOW_LIB_FILES="$(SIGNOFF_SLOW_LIBS)" FAST_LIB_FILES="$(SIGNOFF_FAST_LIBS)" \
                      LIB_FILES="$(SIGNOFF_FAST_LIBS)"

.PHONY: eco1 eco1-source eco1-synth eco1-patch eco1-apply eco1-timing eco1-picture

eco1-source: $(ECO_STAMPS)/source.$(ECO_SOURCE_KEY)
eco1-synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY)
eco1-patch: $(ECO_STAMPS)/patch.$(ECO_PATCH_KEY)
eco1-apply: $(ECO_STAMPS)/apply.$(ECO_APPLY_KEY)
eco1-timing: $(ECO_STAMPS)/timing.$(ECO_TIMING_KEY)
eco1: $(ECO_STAMPS)/gds.$(ECO_GDS_KEY)

# =============================================================================
# Sources
# =============================================================================

# The copy's design.json names the copied files, so that sign-off reads the
# patched RTL and testbench.
$(ECO_STAMPS)/source.%:
	@test -n "$(ECO_PATCHES)" || { echo "eco1: eco/ holds no patch"; exit 1; }
	rm -rf $(ECO_SOURCE) $(ECO_STAMPS)
	mkdir -p $(ECO_SOURCE) $(ECO_STAMPS)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco1: $$patch"; \
	    (cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch) || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; b = d["bench"]; b["files"] = [p + f for f in b["files"]]; \
	    json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SOURCE)
	(grep -v '^\s*$$' $(ECO_SOURCE)/tb/rtl.f; cd $(ECO_SOURCE) && ls rtl/macros/*.v) > $(ECO_SOURCE)/rtl.f
	touch $@

# =============================================================================
# Synthesis
# =============================================================================

$(ECO_STAMPS)/synth.%: $(ECO_STAMPS)/source.$(ECO_SOURCE_KEY)
	rm -f $(ECO_STAMPS)/synth.* $(ECO_STAMPS)/patch.* $(ECO_STAMPS)/apply.* $(ECO_STAMPS)/timing.* $(ECO_STAMPS)/gds.*
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTHESIZE) $(ECO_BUILD)/synth/scafell_tce.v constraints/func.sdc $(ECO_BUILD)/synth/stages $(ECO_RTL_FILES) \
	    > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	touch $@

# =============================================================================
# Patch
# =============================================================================

# The registers whose next state changed, and the cells that make the
# routed netlist compute it
$(ECO_STAMPS)/patch.%: $(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY) $(STAMPS)/gds.$(GDS_KEY)
	rm -f $(ECO_STAMPS)/patch.* $(ECO_STAMPS)/apply.* $(ECO_STAMPS)/timing.* $(ECO_STAMPS)/gds.*
	rm -rf $(ECO_BUILD)/proof
	mkdir -p $(ECO_BUILD)/proof
	python3 flow/eco_patch.py --routed $(RESULTS)/6_final.v --new $(ECO_BUILD)/synth/scafell_tce.v \
	    --liberty $(SIGNOFF_SLOW_LIBS) --patch $(ECO_BUILD)/patch.tcl --report $(ECO_BUILD)/patch.rpt \
	    --work $(ECO_BUILD)/proof
	touch $@

# =============================================================================
# Layout
# =============================================================================

# The release's routed database and constraints start the ECO's folder. The
# drivers of the ports lose the name of the slow library, so that a session
# with the fast Liberty alone reads the constraints.
$(ECO_STAMPS)/apply.%: $(ECO_STAMPS)/patch.$(ECO_PATCH_KEY)
	rm -f $(ECO_STAMPS)/apply.* $(ECO_STAMPS)/timing.* $(ECO_STAMPS)/gds.*
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_release.odb
	sed 's/ -library [^ ]*//' $(RESULTS)/6_final.sdc > $(ECO_RESULTS)/5_route.sdc
	$(ECO_LAYOUT_RUN) CORNERS=slow ECO_PATCH=$(CURDIR)/$(ECO_BUILD)/patch.tcl RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl \
	    RUN_LOG_NAME_STEM=5_3_eco_patch run
	touch $@

# Timing repair on the extracted layout, hold at FF and then setup at SS,
# each in a session with that corner's Liberty alone, after each mode's
# constraints have been written at each corner in a session of their own
$(ECO_STAMPS)/timing.%: $(ECO_STAMPS)/apply.$(ECO_APPLY_KEY)
	rm -f $(ECO_STAMPS)/timing.* $(ECO_STAMPS)/gds.* $(ECO_RESULTS)/5_4_eco*
	DATABASE=$(ECO_RESULTS)/5_3_fillcell.odb RCX_RULES="$(call flow_setting,RCX_RULES)" \
	    SPEF=$(ECO_RESULTS)/5_4_eco.routed.spef $(LAYOUT_TCL) flow/extract.tcl > $(ECO_LOGS)/5_4_eco_extract.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/5_4_eco_extract.log; exit 1; }
	@for corner in fast slow; do \
	    case $$corner in slow) libs="$(SIGNOFF_SLOW_LIBS)" ;; fast) libs="$(SIGNOFF_FAST_LIBS)" ;; esac; \
	    for mode in func shift capture; do \
	        echo "eco1: constraints of $$mode mode at the $$corner corner"; \
	        log=$(ECO_LOGS)/5_4_eco_$$mode.$$corner.sdc.log; \
	        DATABASE=$(ECO_RESULTS)/5_3_fillcell.odb MODE=$$mode CORNER=$$corner LIBS="$$libs" \
	            SPEF=$(ECO_RESULTS)/5_4_eco.routed.spef OUTPUT=$(ECO_RESULTS)/5_4_eco.$$mode.$$corner.sdc \
	            $(LAYOUT_TCL) flow/write_mode_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	$(ECO_LAYOUT_RUN) LAYOUT_CORNER=fast CORNERS=fast ECO_CORNER=fast ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_fast \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_fast run
	$(ECO_LAYOUT_RUN) LAYOUT_CORNER=slow CORNERS=slow ECO_CORNER=slow ECO_INPUT=5_4_eco_fast.odb ECO_OUTPUT=5_4_eco_slow \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_slow run
	$(call check_dropped_groups,$(ECO_LOGS)/5_4_eco_*.log)
	cp $(ECO_RESULTS)/5_4_eco_slow.odb $(ECO_RESULTS)/5_route.odb
	touch $@

$(ECO_STAMPS)/gds.%: $(ECO_STAMPS)/timing.$(ECO_TIMING_KEY)
	rm -f $(ECO_STAMPS)/gds.*
	$(ECO_LAYOUT_RUN) do-finish do-gds
	touch $@

# =============================================================================
# Picture
# =============================================================================

# The new cells in red, the new registers in blue and the places of the
# swept gates framed in orange, in the part of the die around them
eco1-picture: $(ECO_STAMPS)/gds.$(ECO_GDS_KEY)
	mkdir -p $(PICTURES)
	LEFS="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
	    DEF=$(ECO_RESULTS)/6_final.def START_DEF=$(RESULTS)/6_final.def WIDTH=700 \
	    NEW_REGISTERS="$$(sed -n '/^set eco_flops/,/^}/p' $(ECO_BUILD)/patch.tcl | awk '/^    / { print $$1 }' | tr -d '{}' | tr '\n' ' ')" \
	    PICTURE=$(PICTURES)/eco1.png $(PYTHON_EXE) flow/eco_picture.py > $(PICTURES)/eco1.log 2>&1 \
	    || { tail -5 $(PICTURES)/eco1.log; exit 1; }
	convert $(PICTURES)/eco1.png -colors 16 $(PICTURES)/eco1_small.png
