# ----------------------------------------------------------------------------
# scafell_tce.toml
# Sign-off configuration of scafell_tce
# ----------------------------------------------------------------------------

include = ["signoff/scafell_tce.limits.toml", "signoff/logic.toml", "signoff/implementation.toml"]
design  = "design.json"

# The build folder of the layout under judgement: -D build=FOLDER for another.
[vars]
build = "build/scafell_tce"

[files]
synth = "$build/synth/scafell_tce.v"
def   = "$build/layout/results/asap7/scafell_tce/base/6_final.def"
gds   = "$build/layout/results/asap7/scafell_tce/base/6_final.gds"

# ============================================================================
# Goals of release 2.0
# ============================================================================

# Workload power at most 8% below that of release 1.1, 86.41 mW at TT in
# sign-off run 019.
[[goal]]
figure = "power_mw"
max    = 79.5
