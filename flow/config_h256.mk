# ----------------------------------------------------------------------------
# config_h256.mk
# Layout flow settings for scafell_tce_h256
# ----------------------------------------------------------------------------
#
# The deep-history part takes every setting of the base part and changes
# only its names and its outline. Read by the layout flow with the project
# root as the working folder.

include $(PROJECT_ROOT)/flow/config.mk

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME         = scafell_tce_h256
export DESIGN_NICKNAME     = scafell_tce_h256

# ============================================================================
# Floorplan
# ============================================================================

# At most 17,000 um2, 1.5 times as wide as tall: 159.680 x 106.450 um
# (16,997.9 um2), both sides rounded down to 10 nm. The core keeps the west
# and south margins of the base part and ends on whole sites and rows:
# 155.304 x 102.060 um (2,876 sites, 378 rows).
CORE_OUTLINE               = 2.160 2.160 157.464 104.220
DIE_OUTLINE                = 0 0 159.680 106.450

# The twelve register files of the capture rings and the spill FIFO, as
# flow/macro_place.tcl places them. A: the eight capture banks in one row
# along the north edge. B: channels 0 and 1 along the north edge and
# channels 2 and 3 along the south edge, with the encoders between.
MACRO_ARRANGEMENT         ?= B
export MACRO_ARRANGEMENT

# In arrangement B the south capture row runs under the place of the clk_trc
# pin in the base part (x 60 of 158 um), so the pin and OCC A move east of
# that row, into the gap before the index table's channel.
export TRC_CLOCK_PIN_X     = $(if $(filter B,$(MACRO_ARRANGEMENT)),76.0,60.0)
