# ----------------------------------------------------------------------------
# scafell_tce_eco1.toml
# Sign-off configuration of release 1.1, the ECO of release 1.0
# ----------------------------------------------------------------------------

include = ["signoff/scafell_tce.limits.toml", "signoff/logic.toml", "signoff/implementation.toml"]
name    = "scafell_tce_eco1"

# The patched copy of the RTL and the testbench, which make writes
design  = "$build/eco1/source/design.json"

[vars]
build = "build/scafell_tce"

[files]
synth = "$build/eco1/synth/scafell_tce.v"
def   = "$build/eco1/layout/results/asap7/scafell_tce/base/6_final.def"
gds   = "$build/eco1/layout/results/asap7/scafell_tce/base/6_final.gds"

# ============================================================================
# Against release 1.0
# ============================================================================

# The ECO adds the two loss flags of STATUS and the cones of the four
# registers whose next state changed, and removes the gates that only the
# old cones used.
[frozen]
start  = "$build/layout/results/asap7/scafell_tce/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_trace_in.decimated$_SDFF_PP0_", "u_trace_in.pause_written$_SDFF_PP0_",
          "_48817_", "_48844_", "_48847_", "_48849_", "_48850_", "_48851_", "_48853_", "_48856_",
          "_48857_", "_48858_", "_48860_", "_48861_", "_49554_", "_49555_", "_49556_", "_49557_"]
reason = "the two new registers (STATUS bits 34 and 35) are new sinks of the trc clock tree; the sixteen gates drove only the old next state of access_data_q[1:0] and trc_answer_data[35:34] and were swept"

# Targets from the plan of the patch, set before its first sign-off: 25
# gates and 2 registers copied, 16 gates swept, 35 fillers taken out and 46
# placed in the gaps, 95 nets routed again, and no release cell moved or
# resized. Each bound leaves about a quarter for the repair and the router.
[[goal]]
figure = "cells_added"
max    = 95

[[goal]]
figure = "cells_removed"
max    = 65

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 5

[[goal]]
figure = "nets_rerouted"
max    = 120

# ============================================================================
# Faults
# ============================================================================

# The bench catches a Paused flag that never clears.
[[fault]]
name  = "flag_never_clears"
build = "patch -R -s -p1 -d build/scafell_tce/eco1/source < eco/rtl.patch && patch -s -p1 -d build/scafell_tce/eco1/source < eco/bad/flag_never_clears.patch"
fails = "bench"

# The equivalence check catches a layout in which the cone of a changed
# register was left out.
[[fault]]
name  = "cone_left_out"
build = "python3 tests/faults/eco_cone_left_out.py build/scafell_tce/eco1/layout/results/asap7/scafell_tce/base/6_final.def"
fails = "equiv"
