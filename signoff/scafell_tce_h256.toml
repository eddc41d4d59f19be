# ----------------------------------------------------------------------------
# scafell_tce_h256.toml
# Sign-off of the deep-history part at the 1.0 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/scafell_tce_h256.limits.toml", "signoff/logic.toml", "signoff/implementation.toml"]

# The layout is built at the 1.1 GHz grade and judged here at the base
# grade's clocks, so one mask set serves both. The design description holds
# the base grade's clocks. -D build=FOLDER for another build folder.
design = "design_h256.json"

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
vars = { GRADE = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { GRADE = "1000" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { GRADE = "1000" }

# ============================================================================
# Fast clocks in shift mode
# ============================================================================

# They keep running the OCCs' own registers in shift, at the grade's periods.
[[timing.clock]]
name           = ["clk_trc"]
modes          = ["shift"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_noc"]
modes          = ["shift"]
period_ns      = 1.250
uncertainty_ns = [0.008, 0.038]
