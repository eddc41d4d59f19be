# ----------------------------------------------------------------------------
# scafell_tce_eco2.toml
# Sign-off configuration of release 2.1, the metal-only ECO
# ----------------------------------------------------------------------------

include = ["signoff/scafell_tce.limits.toml", "signoff/logic.toml", "signoff/implementation.toml"]
name    = "scafell_tce_eco2"
design  = "design.json"

# build is the build folder that holds the ECO in its eco2 folder, and base
# the build folder of the release 2.0 layout that the ECO starts from.
[vars]
build = "build/scafell_tce"
base  = "build/releases/2.0/build/scafell_tce"

[files]
synth = "$build/eco2/synth/scafell_tce.v"
def   = "$build/eco2/layout/results/asap7/scafell_tce/base/6_final.def"
gds   = "$build/eco2/layout/results/asap7/scafell_tce/base/6_final.gds"

# ============================================================================
# Against release 2.0
# ============================================================================

# The change rewires spare cells and routes the nets that it touches, on M2
# to M7 and the vias V1 to V6, so every cell and every other layer stays as
# release 2.0 was signed off. M1 is not listed, because the frozen check
# counts the M1 cover of each new V1 via as M1 wiring. Its geometry is held
# by the layer comparison of the two GDS files, which make signoff runs.
[frozen]
start  = "$base/layout/results/asap7/scafell_tce/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_packer_22_sdfh_2"]
reason = "the spare flop that holds the Trigger pin seen flag (STATUS bit 36) leaves its tie for a leaf of the ungated clk_trc tree, so the tree gains that one sink"

# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The patch's own count of the nets that it routes again: its six new nets
# and the eighteen that gain or lose a pin, tie nets and the chain link
# included. No other wire may move.
[[goal]]
figure = "nets_rerouted"
max    = 24

# ============================================================================
# Goals of release 2.0 that the ECO keeps
# ============================================================================

# Workload power at most 8% below that of release 1.1, 86.41 mW at TT in
# sign-off run 019.
[[goal]]
figure = "power_mw"
max    = 79.5

# ============================================================================
# Faults
# ============================================================================

# The frozen check catches a layout in which one release cell was resized.
[[fault]]
name  = "cell_resized"
build = "python3 tests/faults/eco2_resize_cell.py $build/eco2/layout/results/asap7/scafell_tce/base/6_final.def"
fails = "frozen"

# The equivalence check catches a layout in which the flag's clear is left
# on its tie net.
[[fault]]
name  = "clear_open"
build = "python3 tests/faults/eco2_clear_open.py $build/eco2/layout/results/asap7/scafell_tce/base/6_final.def"
fails = "equiv"
