# ----------------------------------------------------------------------------
# set_rc.tcl
# Layer and wire parasitics for the layout
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires
# The platform estimates clock wires at about 51 ohm/um. The tree is routed
# on M4 and M5, so it is estimated as M5.
set_wire_rc -clock -layer M5

# Mesh layers
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
