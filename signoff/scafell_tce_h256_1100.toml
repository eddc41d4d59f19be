# ----------------------------------------------------------------------------
# scafell_tce_h256_1100.toml
# Sign-off of the deep-history part at the 1.1 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/scafell_tce_h256_1100.limits.toml", "signoff/logic.toml", "signoff/implementation.toml"]

# The design description of the grade gives the bench the grade's clocks.
# The Makefile writes it from design_h256.json (scripts/grade_design.py).
design = "$build/design_h256.1100.json"

[vars]
build = "build/scafell_tce_h256"

[files]
synth = "$build/synth/scafell_tce_h256.v"
def   = "$build/layout/results/asap7/scafell_tce_h256/base/6_final.def"
gds   = "$build/layout/results/asap7/scafell_tce_h256/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

# GRADE picks the periods in the constraints (common.sdc).
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { GRADE = "1100" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { GRADE = "1100" }

# ============================================================================
# Fast clocks in shift mode
# ============================================================================

# They keep running the OCCs' own registers in shift, at the grade's periods.
[[timing.clock]]
name           = ["clk_trc"]
modes          = ["shift"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_noc"]
modes          = ["shift"]
period_ns      = 1.136
uncertainty_ns = [0.008, 0.038]

# ============================================================================
# Goals of the grade
# ============================================================================

# Workload power at the grade's clocks: the base part's 57.0 mW and the
# specification's 2 mW for each of the four added register files.
[[goal]]
figure = "power_mw"
max    = 65.0
