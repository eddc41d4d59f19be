# =============================================================================
# eco2_patch.mk    Spare-cell patch of the release 2.1 ECO
# =============================================================================
#
# The release 2.1 RTL is synthesized, the equivalence checker lists the
# points where the release 2.0 layout differs from it, and the patch joins
# spare cells of the layout to existing nets so that it computes the new
# function. The patch is proved on a copy of the layout's netlist before the
# metal-only stage routes it. Each stage is redone when the content of its
# inputs changes.

include tools/eco2.mk

ECO2               ?= $(BUILD)/eco2
ECO2_BASE          ?= build/releases/2.0/build/scafell_tce
ECO2_BASE_RESULTS  ?= $(ECO2_BASE)/layout/results/asap7/scafell_tce/base
ECO2_STAMPS        ?= $(ECO2)/stamps

# The checker refuses a path through a link, and build/ may be one
ECO2_REAL          := $(shell realpath -m $(ECO2))

eco2_patch_rule_of  = $(shell sed -n '/^$$(ECO2_STAMPS)\/$(1)\.%:/,/^$$/p' mk/eco2_patch.mk | sha256sum | cut -c1-16)

ECO2_SYNTH_KEY     := $(call chain_of,$(call eco2_patch_rule_of,synth), \
                        $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk)
ECO2_POINTS_KEY    := $(call chain_of,$(ECO2_SYNTH_KEY) $(call eco2_patch_rule_of,points), \
                        $(ECO2_BASE_RESULTS)/6_final.v flow/eco2_patch.py tools/eco2.mk tools/eco2_points.py tools/tools.mk)
ECO2_PATCH_KEY     := $(call chain_of,$(ECO2_POINTS_KEY) $(call eco2_patch_rule_of,patch), \
                        $(ECO2_BASE_RESULTS)/6_final.def $(ECO2_BASE)/scan_chains.txt flow/eco2_patch.py flow/eco_patch.py)
ECO2_PROOF_KEY     := $(call chain_of,$(ECO2_PATCH_KEY) $(call eco2_patch_rule_of,proof), \
                        tools/eco2.mk tools/eco2_points.py)

.PHONY: eco2-synth eco2-points eco2-patch eco2-proof-fault

eco2-synth: $(ECO2_STAMPS)/synth.$(ECO2_SYNTH_KEY)
eco2-points: $(ECO2_STAMPS)/points.$(ECO2_POINTS_KEY)
eco2-patch: $(ECO2_STAMPS)/proof.$(ECO2_PROOF_KEY)

# =============================================================================
# Synthesis
# =============================================================================

# The RTL of the working tree is the release 2.1 function
$(ECO2_STAMPS)/synth.%:
	@test -n "$(RTL_FILES)" || { echo "eco2: design.json lists no RTL files"; exit 1; }
	rm -f $(ECO2_STAMPS)/synth.* $(ECO2_STAMPS)/points.* $(ECO2_STAMPS)/patch.* $(ECO2_STAMPS)/proof.*
	rm -rf $(ECO2)/synth
	mkdir -p $(ECO2)/synth $(ECO2_STAMPS)
	$(SYNTHESIZE) $(ECO2)/synth/scafell_tce.v constraints/func.sdc $(ECO2)/synth/stages $(RTL_FILES) \
	    > $(ECO2)/synth/synth.log 2>&1 || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	touch $@

# =============================================================================
# Points
# =============================================================================

# The plain check names the new registers, which have no partner in the
# layout, and leaves the points that read them unsettled. The second check
# cuts those registers to inputs on both sides and compares every point.
# Neither can pass, so each is judged by its report alone, as every check
# below is.
$(ECO2_STAMPS)/points.%: $(ECO2_STAMPS)/synth.$(ECO2_SYNTH_KEY)
	rm -f $(ECO2_STAMPS)/points.* $(ECO2_STAMPS)/patch.* $(ECO2_STAMPS)/proof.*
	rm -rf $(ECO2)/points $(ECO2)/points.rpt
	mkdir -p $(ECO2)/points/plain/inputs $(ECO2)/points/cut/inputs
	python3 flow/eco2_patch.py strip $(ECO2)/synth/scafell_tce.v $(ECO2)/points/plain/inputs/golden.v
	python3 flow/eco2_patch.py strip $(ECO2_BASE_RESULTS)/6_final.v $(ECO2)/points/plain/inputs/candidate.v
	echo "$$ECO2_PAIRED_JOB" > $(ECO2)/points/plain/job.yaml
	cp $(ECO2)/points/plain/job.yaml $(ECO2)/points/cut/job.yaml
	cd $(ECO2_REAL)/points/plain && $(ECO2_CHECK) > check.log 2>&1 || echo "eco2: the check exits $$?, judged by its report"
	registers=$$($(ECO2_REPORT) unmatched $(ECO2)/points/plain/report.json) || exit 1; \
	python3 flow/eco2_patch.py cut $(ECO2)/points/plain/inputs/golden.v $(ECO2)/points/cut/inputs/golden.v \
	    --register $$registers || exit 1; \
	python3 flow/eco2_patch.py cut --ports $(ECO2)/points/plain/inputs/candidate.v \
	    $(ECO2)/points/cut/inputs/candidate.v --register $$registers
	cd $(ECO2_REAL)/points/cut && $(ECO2_CHECK) > check.log 2>&1 || echo "eco2: the check exits $$?, judged by its report"
	$(ECO2_REPORT) points $(ECO2)/points/plain/report.json $(ECO2)/points/cut/report.json $(ECO2)/points.rpt
	touch $@

# =============================================================================
# Patch
# =============================================================================

$(ECO2_STAMPS)/patch.%: $(ECO2_STAMPS)/points.$(ECO2_POINTS_KEY)
	rm -f $(ECO2_STAMPS)/patch.* $(ECO2_STAMPS)/proof.*
	rm -rf $(ECO2)/patch.json $(ECO2)/patch.rpt $(ECO2)/scan_chains.txt $(ECO2)/patch
	mkdir -p $(ECO2)/patch
	python3 flow/eco2_patch.py patch --layout $(ECO2_BASE_RESULTS)/6_final.def \
	    --lef $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS) \
	    --new $(ECO2)/synth/scafell_tce.v --points $(ECO2)/points.rpt --liberty $(SLOW_LIBS) \
	    --chains $(ECO2_BASE)/scan_chains.txt --json $(ECO2)/patch.json --report $(ECO2)/patch.rpt \
	    --chains-out $(ECO2)/scan_chains.txt --work $(ECO2)/patch
	touch $@

# =============================================================================
# Proof
# =============================================================================

# The patch is made in a copy of the layout's netlist and proved twice. In
# the paired check the new register and the spare flop that takes its place
# are cut to the same input and output on the two sides, the spare flop
# with its complement, so that every other register pairs by name and each
# next state and output is compared. The whole check takes the patched
# netlist as it is, with registers free. Only a pass of each is taken.
ECO2_NEW_REGISTERS  = $$(sed -n 's/^unmatched //p' $(ECO2)/points.rpt)
ECO2_SPARE_REGISTER = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["register"]["instance"])' \
                        $(ECO2)/patch.json)

$(ECO2_STAMPS)/proof.%: $(ECO2_STAMPS)/patch.$(ECO2_PATCH_KEY)
	rm -f $(ECO2_STAMPS)/proof.*
	rm -rf $(ECO2)/proof
	mkdir -p $(ECO2)/proof/paired/inputs $(ECO2)/proof/whole/inputs
	python3 flow/eco2_patch.py apply --patch $(ECO2)/patch.json \
	    $(ECO2)/points/plain/inputs/candidate.v $(ECO2)/proof/whole/inputs/candidate.v
	cp $(ECO2)/points/plain/inputs/golden.v $(ECO2)/proof/whole/inputs/golden.v
	python3 flow/eco2_patch.py cut --next $(ECO2)/points/plain/inputs/golden.v $(ECO2)/proof/paired/inputs/golden.v \
	    --register $(ECO2_NEW_REGISTERS)
	python3 flow/eco2_patch.py cut --next --complement $(ECO2)/proof/whole/inputs/candidate.v \
	    $(ECO2)/proof/paired/inputs/candidate.v --register $(ECO2_SPARE_REGISTER)
	echo "$$ECO2_PAIRED_JOB" > $(ECO2)/proof/paired/job.yaml
	echo "$$ECO2_PROOF_JOB" > $(ECO2)/proof/whole/job.yaml
	cd $(ECO2_REAL)/proof/paired && $(ECO2_CHECK) > check.log 2>&1 || echo "eco2: the check exits $$?, judged by its report"
	cd $(ECO2_REAL)/proof/whole && $(ECO2_CHECK) > check.log 2>&1 || echo "eco2: the check exits $$?, judged by its report"
	$(ECO2_REPORT) proof $(ECO2)/proof/paired/report.json
	$(ECO2_REPORT) proof $(ECO2)/proof/whole/report.json
	touch $@

# =============================================================================
# Proof on a damaged layout
# =============================================================================

# The patch made in a copy of the release DEF (connections only), and the
# same copy damaged by the fault of sign-off's configuration, which puts the
# flag's clear back on its tie net. The netlist of each is written from the
# DEF and proved as above. Both checks must pass on the first. On the second
# the paired check must name a point that differs, and the whole check must
# not pass.
ECO2_FAULT         := $(ECO2)/fault
ECO2_FAULT_REAL    := $(ECO2_REAL)/fault

eco2-proof-fault: eco2-patch
	rm -rf $(ECO2_FAULT)
	mkdir -p $(ECO2_FAULT)
	python3 flow/eco2_patch.py apply --patch $(ECO2)/patch.json $(ECO2_BASE_RESULTS)/6_final.def \
	    $(ECO2_FAULT)/clean.def
	cp $(ECO2_FAULT)/clean.def $(ECO2_FAULT)/damaged.def
	cp $(ECO2)/patch.json $(ECO2_FAULT)/patch.json
	python3 tests/faults/eco2_clear_open.py $(ECO2_FAULT)/damaged.def
	@for copy in clean damaged; do \
	    mkdir -p $(ECO2_FAULT)/$$copy/paired/inputs $(ECO2_FAULT)/$$copy/whole/inputs; \
	    { for lef in $(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS); do \
	        echo "read_lef $$lef"; done; \
	      echo "read_def $(ECO2_FAULT)/$$copy.def"; \
	      echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(ECO2_FAULT)/$$copy.v"; \
	    } > $(ECO2_FAULT)/$$copy.tcl; \
	    echo "eco2: netlist of $$copy.def"; \
	    openroad -exit -no_init -threads $(THREADS) $(ECO2_FAULT)/$$copy.tcl > $(ECO2_FAULT)/$$copy.log 2>&1 \
	        || { tail -5 $(ECO2_FAULT)/$$copy.log; exit 1; }; \
	    python3 flow/eco2_patch.py strip $(ECO2_FAULT)/$$copy.v $(ECO2_FAULT)/$$copy/whole/inputs/candidate.v || exit 1; \
	    python3 flow/eco2_patch.py cut --next --complement $(ECO2_FAULT)/$$copy/whole/inputs/candidate.v \
	        $(ECO2_FAULT)/$$copy/paired/inputs/candidate.v --register $(ECO2_SPARE_REGISTER) || exit 1; \
	    for check in paired whole; do \
	        cp $(ECO2)/proof/$$check/inputs/golden.v $(ECO2_FAULT)/$$copy/$$check/inputs/golden.v || exit 1; \
	        cp $(ECO2)/proof/$$check/job.yaml $(ECO2_FAULT)/$$copy/$$check/job.yaml || exit 1; \
	        echo "eco2: $$check check of $$copy.def"; \
	        (cd $(ECO2_FAULT_REAL)/$$copy/$$check && $(ECO2_CHECK) > check.log 2>&1) || true; \
	    done; \
	done
	$(ECO2_REPORT) proof $(ECO2_FAULT)/clean/paired/report.json
	$(ECO2_REPORT) proof $(ECO2_FAULT)/clean/whole/report.json
	$(ECO2_REPORT) fault $(ECO2_FAULT)/damaged/paired/report.json
	$(ECO2_REPORT) unproved $(ECO2_FAULT)/damaged/whole/report.json
