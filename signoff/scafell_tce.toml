# ----------------------------------------------------------------------------
# scafell_tce.toml
# Sign-off configuration of release 2.0
# ----------------------------------------------------------------------------

include = ["signoff/scafell_tce.limits.toml", "signoff/logic.toml", "signoff/implementation.toml"]

# Release 2.0 is rebuilt from its commit in a folder of its own, and rtl/ and
# tb/ hold the function of a later release. The design description that make
# writes beside the release names the RTL and testbench of that folder.
design  = "$release/design.release.json"

# The release folder and the build folder of the layout under judgement:
# -D release=FOLDER -D build=FOLDER for others.
[vars]
release = "build/releases/2.0"
build   = "$release/build/scafell_tce"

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
