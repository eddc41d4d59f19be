# ----------------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

THREADS           ?= 4
PART              ?= scafell_tce

# ============================================================================
# Synthesis
# ============================================================================

# Arguments: netlist, SDC, folder of the stages for equivalence, RTL files.
# The script takes its top module from TOP.
SYNTHESIZE         = THREADS=$(THREADS) TOP=$(PART) gatesyn tools/synth.tcl

# ============================================================================
# Layout
# ============================================================================

# The layout flow's make, running the router's executable.
LAYOUT_EXE         = /usr/local/bin/laypnr
LAYOUT_MAKE        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

# A Tcl script on a layout database, with its arguments after the script.
LAYOUT_TCL         = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# ============================================================================
# Equivalence
# ============================================================================

# The reference is the RTL as word-level cells, without the scan outputs that
# only the layout drives. Arguments: reference file, RTL files.
SLOW_LIBS          = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
REFERENCE          = gatesyn ref --top $(PART) --threads $(THREADS) --remove-port scan_out \
                     $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o

comma             := ,
empty             :=
space             := $(empty) $(empty)

# The job runs in the equivalence folder, with its inputs one folder below.
# The scan shift is held off, and every clock is named; with four clocks the
# pulse guards are off, so glitches and crossings are left to sign-off.
define EQUIVALENCE_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(PART)'
verilog_design2_top: '$(PART)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_trc', 'clk_noc', 'clk_ring', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['inputs/stages']
threads: $(THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQUIVALENCE_JOB

PROVE_EQUIVALENT   = eqcheck --config job.yaml
