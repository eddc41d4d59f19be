# =============================================================================
# eco2.mk    Metal-only ECO of release 2.1 on the release 2.0 layout
# =============================================================================
#
# The release 2.0 layout stays as it was built and signed off. The ECO reads
# its final DEF, moves the pins that the patch names from their tie nets onto
# real or new nets, and routes only the nets that it touched while every
# other wire is held. No cell is added, removed, moved or resized. Each
# stage is redone when the content of its inputs changes.

ECO2               ?= $(BUILD)/eco2
ECO2_BASE          ?= build/releases/2.0/build/scafell_tce
ECO2_PATCH         ?= $(ECO2)/patch.json
ECO2_REPAIR        ?= $(ECO2)/repair.json

ECO2_BASE_RESULTS  := $(ECO2_BASE)/layout/results/asap7/scafell_tce/base
ECO2_STAMPS        := $(ECO2)/stamps
ECO2_LAYOUT        := $(ECO2)/layout
ECO2_RESULTS       := $(ECO2_LAYOUT)/results/asap7/scafell_tce/base
ECO2_LOGS          := $(ECO2_LAYOUT)/logs/asap7/scafell_tce/base
ECO2_REPORTS       := $(ECO2_LAYOUT)/reports/asap7/scafell_tce/base

# Synthesis of the release 2.1 RTL and the patch, which is $(ECO2_PATCH)
-include mk/eco2_patch.mk

# The hold repair of the timing stage, if one is needed, is a second patch
# of spare cells in the same format
ECO2_PATCHES        = $(ECO2_PATCH) $(wildcard $(ECO2_REPAIR))

# Margin in um around the wiring of each touched net for the rule check
ECO2_DRC_MARGIN    ?= 5

# Top routing layer of the patch's nets (block specification, section 16)
ECO2_TOP_LAYER     ?= M5

eco2_rule_of        = $(shell sed -n '/^$$(ECO2_STAMPS)\/$(1)\.%:/,/^$$/p' mk/eco2.mk | sha256sum | cut -c1-16)

ECO2_BASE_FILES    := $(ECO2_BASE_RESULTS)/6_final.def $(ECO2_BASE_RESULTS)/6_final.sdc $(ECO2_BASE)/scan_chains.txt \
                      $(ECO2_BASE)/macros/fakeregfile_128x64.lef
ECO2_ROUTE_KEY     := $(call chain_of,$(call hash_of,$(ECO2_BASE_FILES)) $(call eco2_rule_of,route) $(ECO2_TOP_LAYER), \
                        $(ECO2_PATCHES) flow/eco2_def.py flow/eco2_marks.tcl flow/eco2_route.tcl \
                        flow/pre_global_route.tcl flow/config.mk tools/layout.mk tools/tools.mk)
ECO2_DATABASE_KEY  := $(call chain_of,$(ECO2_ROUTE_KEY) $(call eco2_rule_of,database) $(ECO2_DRC_MARGIN), \
                        flow/eco2_database.tcl flow/signoff_libraries.mk tools/eco.mk)
ECO2_GDS_KEY       := $(call chain_of,$(ECO2_DATABASE_KEY) $(call eco2_rule_of,gds),flow/eco2_gds_check.py)
ECO2_EXTRACT_KEY   := $(call chain_of,$(ECO2_DATABASE_KEY) $(call eco2_rule_of,extract),flow/extract.tcl)
ECO2_TIMING_KEY    := $(call chain_of,$(ECO2_EXTRACT_KEY) $(call eco2_rule_of,timing), \
                        flow/eco2_timing.tcl flow/write_mode_sdc.tcl $(wildcard constraints/*.sdc))

# The layout flow on the ECO's folder, with the release's own copy of the
# register file LEF, so that the GDS is streamed from the same views
ECO2_LAYOUT_RUN     = $(LAYOUT_RUN) WORK_HOME=$(abspath $(ECO2_LAYOUT)) \
                      REGFILE_LEF=$(abspath $(ECO2_BASE)/macros/fakeregfile_128x64.lef)

.PHONY: eco2 eco2-layout eco2-route eco2-database eco2-gds eco2-extract eco2-timing eco2-picture

# The patch comes first, in a make of its own, so that the stage keys below
# see the patch that it writes.
eco2:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco2-patch
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco2-layout

ifeq ($(wildcard mk/eco2_patch.mk),)
eco2-patch:
	@test -f $(ECO2_PATCH) || { echo "eco2: no patch $(ECO2_PATCH)"; exit 1; }
endif

eco2-layout: eco2-gds eco2-timing
eco2-route: $(ECO2_STAMPS)/route.$(ECO2_ROUTE_KEY)
eco2-database: $(ECO2_STAMPS)/database.$(ECO2_DATABASE_KEY)
eco2-gds: $(ECO2_STAMPS)/gds.$(ECO2_GDS_KEY)
eco2-extract: $(ECO2_STAMPS)/extract.$(ECO2_EXTRACT_KEY)
eco2-timing: $(ECO2_STAMPS)/timing.$(ECO2_TIMING_KEY)

# =============================================================================
# Route
# =============================================================================

# The patch with its names as the DEF writes them, the dont_touch marks of
# the release database, the route in a scratch session that holds every
# other net, and the splice of the routed nets into the release DEF. The
# result is then compared with the release DEF on its own.
$(ECO2_STAMPS)/route.%:
	@test -f $(ECO2_PATCH) || { echo "eco2: no patch $(ECO2_PATCH)"; exit 1; }
	rm -f $(ECO2_STAMPS)/route.* $(ECO2_STAMPS)/database.* $(ECO2_STAMPS)/gds.* $(ECO2_STAMPS)/extract.* \
	    $(ECO2_STAMPS)/timing.*
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_STAMPS)
	python3 flow/eco2_def.py patch --base $(ECO2_BASE_RESULTS)/6_final.def --patch $(ECO2_PATCHES) \
	    --tcl $(ECO2_RESULTS)/eco2_patch.tcl --report $(ECO2_REPORTS)/eco2_patch.rpt
	DATABASE=$(ECO2_BASE_RESULTS)/6_final.odb MARKS=$(ECO2_RESULTS)/eco2_marks.txt \
	    $(LAYOUT_TCL) flow/eco2_marks.tcl > $(ECO2_LOGS)/eco2_marks.log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/eco2_marks.log; exit 1; }
	$(ECO2_LAYOUT_RUN) ECO2_BASE_DEF=$(abspath $(ECO2_BASE_RESULTS)/6_final.def) \
	    ECO2_PATCH_TCL=$(abspath $(ECO2_RESULTS)/eco2_patch.tcl) ECO2_NETS=$(abspath $(ECO2_RESULTS)/eco2_nets.txt) \
	    ECO2_ROUTED_DEF=$(abspath $(ECO2_RESULTS)/eco2_routed.def) ECO2_ROUTE_ARGS="$(ECO2_ROUTE_ARGS)" \
	    ECO2_TOP_LAYER=$(ECO2_TOP_LAYER) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco2_route.tcl RUN_LOG_NAME_STEM=eco2_route run
	python3 flow/eco2_def.py splice --base $(ECO2_BASE_RESULTS)/6_final.def --routed $(ECO2_RESULTS)/eco2_routed.def \
	    --nets $(ECO2_RESULTS)/eco2_nets.txt --output $(ECO2_RESULTS)/6_final.def --report $(ECO2_REPORTS)/eco2_route.rpt \
	    --top-layer $(ECO2_TOP_LAYER)
	python3 flow/eco2_def.py compare --base $(ECO2_BASE_RESULTS)/6_final.def --patched $(ECO2_RESULTS)/6_final.def \
	    --patch $(ECO2_PATCHES) --report $(ECO2_REPORTS)/eco2_compare.rpt
	cp $(ECO2_BASE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	touch $@

# =============================================================================
# Database
# =============================================================================

# The layout tool's database and the netlist, written from the new DEF in a
# session that holds the slow corner, as the flow's final report does. The
# session's own DEF must equal the spliced one. It checks opens, rule
# violations and antennas around the touched nets, and traces the scan
# chains.
$(ECO2_STAMPS)/database.%: $(ECO2_STAMPS)/route.$(ECO2_ROUTE_KEY)
	rm -f $(ECO2_STAMPS)/database.* $(ECO2_STAMPS)/gds.* $(ECO2_STAMPS)/extract.* $(ECO2_STAMPS)/timing.*
	rm -f $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.v
	$(ECO2_LAYOUT_RUN) ECO2_DEF=$(abspath $(ECO2_RESULTS)/6_final.def) \
	    ECO2_PATCH_TCL=$(abspath $(ECO2_RESULTS)/eco2_patch.tcl) ECO2_NETS=$(abspath $(ECO2_RESULTS)/eco2_nets.txt) \
	    ECO2_MARKS=$(abspath $(ECO2_RESULTS)/eco2_marks.txt) ECO2_READBACK=$(abspath $(ECO2_RESULTS)/eco2_readback.def) \
	    ECO2_DRC_MARGIN=$(ECO2_DRC_MARGIN) ECO2_BASE_CHAINS=$(abspath $(ECO2_BASE)/scan_chains.txt) \
	    ECO2_CHAINS=$(abspath $(ECO2)/scan_chains.txt) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco2_database.tcl RUN_LOG_NAME_STEM=eco2_database run
	$(call check_dropped_groups,$(ECO2_LOGS)/eco2_database.log)
	diff -q -I '^# ' $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/eco2_readback.def
	rm $(ECO2_RESULTS)/eco2_readback.def
	touch $@

# =============================================================================
# GDS
# =============================================================================

# The flow's own merge on the new DEF in the ECO's folder, as the release's
# GDS was made. The technology file finds its LEFs relative to the DEF, and
# a DEF streamed from another folder would lose its signal vias, so the via
# count of each layer is checked against the release GDS and the DEF.
$(ECO2_STAMPS)/gds.%: $(ECO2_STAMPS)/database.$(ECO2_DATABASE_KEY)
	rm -f $(ECO2_STAMPS)/gds.* $(ECO2_RESULTS)/6_1_merged.gds $(ECO2_RESULTS)/6_final.gds
	$(ECO2_LAYOUT_RUN) do-gds
	python3 flow/eco2_gds_check.py --base-def $(ECO2_BASE_RESULTS)/6_final.def --def $(ECO2_RESULTS)/6_final.def \
	    --base-gds $(ECO2_BASE_RESULTS)/6_final.gds --gds $(ECO2_RESULTS)/6_final.gds \
	    --tech-lef "$(call flow_setting,TECH_LEF)" --layers "$(call flow_setting,KLAYOUT_TECH_FILE)" \
	    --report $(ECO2_REPORTS)/eco2_gds.rpt
	touch $@

# =============================================================================
# Parasitics and timing
# =============================================================================

$(ECO2_STAMPS)/extract.%: $(ECO2_STAMPS)/database.$(ECO2_DATABASE_KEY)
	rm -f $(ECO2_STAMPS)/extract.* $(ECO2_STAMPS)/timing.* $(ECO2_RESULTS)/6_final.spef
	DATABASE=$(ECO2_RESULTS)/6_final.odb RCX_RULES="$(call flow_setting,RCX_RULES)" \
	    SPEF=$(ECO2_RESULTS)/6_final.spef $(LAYOUT_TCL) flow/extract.tcl > $(ECO2_LOGS)/eco2_extract.log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/eco2_extract.log; exit 1; }
	touch $@

# Each mode at each corner in a session of its own: its constraints first,
# written as the flow's ECO stage writes them, then its slack overall and on
# the paths of the patch. Every session runs, and the stage fails at the end
# on any negative slack.
ECO2_MODES         := func shift capture

$(ECO2_STAMPS)/timing.%: $(ECO2_STAMPS)/extract.$(ECO2_EXTRACT_KEY)
	rm -f $(ECO2_STAMPS)/timing.* $(ECO2_REPORTS)/eco2_timing*
	@failed=""; \
	for corner in slow fast; do \
	    case $$corner in slow) libs="$(SIGNOFF_SLOW_LIBS)" ;; fast) libs="$(SIGNOFF_FAST_LIBS)" ;; esac; \
	    for mode in $(ECO2_MODES); do \
	        echo "eco2: $$mode mode at the $$corner corner"; \
	        sdc=$(ECO2_RESULTS)/eco2.$$mode.$$corner.sdc; \
	        log=$(ECO2_LOGS)/eco2_$$mode.$$corner.sdc.log; \
	        DATABASE=$(ECO2_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner LIBS="$$libs" \
	            SPEF=$(ECO2_RESULTS)/6_final.spef OUTPUT=$$sdc \
	            $(LAYOUT_TCL) flow/write_mode_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        log=$(ECO2_LOGS)/eco2_timing.$$mode.$$corner.log; \
	        DATABASE=$(ECO2_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner LIBS="$$libs" \
	            SPEF=$(ECO2_RESULTS)/6_final.spef SDC=$$sdc ECO2_PATCH_TCL=$(ECO2_RESULTS)/eco2_patch.tcl \
	            ECO2_NETS=$(ECO2_RESULTS)/eco2_nets.txt REPORT=$(ECO2_REPORTS)/eco2_timing.$$mode.$$corner.rpt \
	            $(LAYOUT_TCL) flow/eco2_timing.tcl > $$log 2>&1 || { tail -3 $$log; failed="$$failed $$mode.$$corner"; }; \
	    done; \
	done; \
	for report in $(ECO2_REPORTS)/eco2_timing.*.rpt; do cat $$report; echo; done > $(ECO2_REPORTS)/eco2_timing.rpt; \
	cat $(ECO2_REPORTS)/eco2_timing.rpt; \
	[ -z "$$failed" ] || { echo "eco2: timing fails in$$failed"; exit 1; }
	$(call check_dropped_groups,$(ECO2_LOGS)/eco2_*.sdc.log $(ECO2_LOGS)/eco2_timing.*.log)
	touch $@

# =============================================================================
# Picture
# =============================================================================

# The used spares and the nets that the ECO routed, in the part of the die
# around them
eco2-picture: $(ECO2_STAMPS)/route.$(ECO2_ROUTE_KEY)
	mkdir -p $(PICTURES)
	LEFS="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
	    DEF=$(ECO2_RESULTS)/6_final.def NETS=$(ECO2_RESULTS)/eco2_nets.txt PATCH=$(ECO2_RESULTS)/eco2_patch.tcl \
	    WIDTH=700 PICTURE=$(PICTURES)/eco2.png $(PYTHON_EXE) flow/eco2_picture.py > $(PICTURES)/eco2.log 2>&1 \
	    || { tail -5 $(PICTURES)/eco2.log; exit 1; }
	convert $(PICTURES)/eco2.png -colors 16 $(PICTURES)/eco2_small.png
