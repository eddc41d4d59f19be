# ----------------------------------------------------------------------------
# eco2.mk
# Equivalence jobs of the release 2.1 spare-cell patch
# ----------------------------------------------------------------------------

# Each job runs in its own folder, with its inputs one folder below, and
# compares a netlist of the new RTL (golden) with the layout's netlist or a
# patched copy of it (candidate). Scan is held off, and the scan outputs are
# taken off both netlists first.

ECO2_CHECK          = eqcheck --config job.yaml
ECO2_REPORT         = python3 tools/eco2_points.py

# ============================================================================
# Points
# ============================================================================

# Registers are paired by name and one sweep lists every point that differs,
# or proves every point equal. The spare flops of the layout are read by
# nothing and have no partner.
define ECO2_PAIRED_JOB
input_paths: ['inputs/golden.v', 'inputs/candidate.v']
verilog_design1_top: 'scafell_tce'
verilog_design2_top: 'scafell_tce'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]
registers: paired
search: points
clock: ['clk_trc', 'clk_noc', 'clk_ring', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $(THREADS)
budget_wall_s: 1800
max_reported_differences: 64
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export ECO2_PAIRED_JOB

# ============================================================================
# Proof
# ============================================================================

# The patched netlist, whole, against the new one, as the equivalence target
# of the Makefile compares the placed netlist with the RTL: registers free,
# since the new register is a spare flop of another name that holds the
# flag's complement, and every clock named, with the pulse guards off.
define ECO2_PROOF_JOB
input_paths: ['inputs/golden.v', 'inputs/candidate.v']
verilog_design1_top: 'scafell_tce'
verilog_design2_top: 'scafell_tce'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]
mode: replace
golden_x: free
clock: ['clk_trc', 'clk_noc', 'clk_ring', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $(THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export ECO2_PROOF_JOB
