# ----------------------------------------------------------------------------
# config.mk
# Layout flow settings for scafell_tce
# ----------------------------------------------------------------------------
#
# Read by the layout flow with the project root as the working folder.
# PROJECT_ROOT, SYNTH_NETLIST and NUM_CORES come from the Makefile.

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME         = scafell_tce
export DESIGN_NICKNAME     = scafell_tce
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

# The flow empties SDC_FILE after synthesis, so the clock tree hook finds the
# constraints under this name.
export LAYOUT_SDC          = $(PROJECT_ROOT)/constraints/func.sdc

# ============================================================================
# Libraries and corners
# ============================================================================

# Synthesis mixes LVT and RVT and takes RVT wherever slack allows, 96% of
# the placed cells in run 016. LVT gives ties, taps and fill, and SLVT is
# for the clock path and for repair.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

MACRO_NAMES                = fakeregfile_128x64 fakeram_256x64
MACRO_LIBS                 = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The register file's LEF leaves a gap on M4 between its pins and its own
# obstruction. The router put pin patches into it that broke spacing to the
# macro's supply bars at every pin, so the Makefile gives the layout a copy
# whose M4 obstruction reaches the pins, as the RAM's LEF does.
REGFILE_LEF               ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LEFS                 = $(REGFILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

export ADDITIONAL_LEFS    += $(MACRO_LEFS)
export ADDITIONAL_LIBS    += $(MACRO_LIBS)

# Every session holds one corner and reads the Liberty set that sign-off
# times it with. With both corners, the cells are linked to the first and the
# FF XOR2 and XNOR2 groups that the SS files lack are passed by. The stages
# run at SS, and the hold repairs at FF are given LAYOUT_CORNER=fast. The
# platform appends its own files to LIB_FILES, hence the override.
include $(PROJECT_ROOT)/flow/signoff_libraries.mk
LAYOUT_CORNER             ?= slow
export CORNERS             = $(LAYOUT_CORNER)
export SLOW_LIB_FILES      = $(SIGNOFF_SLOW_LIBS)
export FAST_LIB_FILES      = $(SIGNOFF_FAST_LIBS)
override export LIB_FILES  = $(if $(filter fast,$(LAYOUT_CORNER)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))

# Neither of the kit's macros has a layout.
export GDS_ALLOW_EMPTY     = fake.*

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/set_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The compact die of release 4.0 is 80% of the die of releases 1.0 to 3.1
# (164.420 x 111.059 um), 1.5 times as wide as tall: 148.020 x 98.680 um
# (14,606.6 um2). The core keeps the margins of the old outline and is
# 143.640 x 94.230 um (2,660 sites, 349 rows). The 77.5% outline also
# closed, but left the trace band too little room for hold buffers and the
# core too little for ECO cells, and at 75% global routing overflows and
# hold repair finds no room (run 037).
CORE_OUTLINE               = 2.160 2.160 145.800 96.390
DIE_OUTLINE                = 0 0 148.020 98.680

export CORE_AREA           = $(CORE_OUTLINE)
export DIE_AREA            = $(DIE_OUTLINE)

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_TAPCELL_TCL    = $(PROJECT_ROOT)/flow/clock_slots.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_swap.tcl

export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# ============================================================================
# Placement
# ============================================================================

# At 0.95 the placer packed the packer's group rotation (P3) so tightly that
# four gcell edges over it stayed short of tracks after global routing. At
# 0.91, a little above the 0.89 that the cells need, none does (run 037).
export PLACE_DENSITY       = 0.91
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/report_place.tcl

# The spare cell hook stitches the scan chains before it adds the spares, so
# that no chain takes a spare flop.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_cells.tcl
export SPARE_GROUPS        = 32

# ============================================================================
# Clock tree
# ============================================================================

# The make include of the router in tools/ adds a skew bound in CTS_ARGS,
# which replaces this list and so repeats it.
export CTS_BUF_LIST        = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL         = $(PROJECT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL        = $(PROJECT_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ============================================================================
# Setup repair
# ============================================================================

# The repairs after the tree and after global routing run at SS with a
# setup margin in ps, so that every path under it is sized and its flavour
# swapped instead of keeping the cells of synthesis. At the 1.1 GHz grade
# the margin took the flow's worst setup slack from +28.4 to +147.1 ps for
# 0.08 mW of workload power (run 031).
export SETUP_SLACK_MARGIN  = 50

# ============================================================================
# Hold
# ============================================================================

# Hold margins at FF over the placement estimate, by class of end, for the
# hold stage after the tree. The SI and D ends of a flop share its clock pin
# and take the larger of their two margins. Macro inputs and the chain heads
# take theirs through the hold uncertainty of their clock pins, in the flow
# alone.
export HOLD_SLACK_MARGIN   = 10
export HOLD_MARGIN_MACRO   = 11
export HOLD_MARGIN_CHAIN_HEAD = 15

# Hold slack at FF that the ECO stage keeps on the extracted layout. Sign-off
# read up to 2.3 ps less at the same end, so 11 ps keeps every end above the
# 7.9 ps that release 1.0 signed off with.
export HOLD_MARGIN_ECO     = 11

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_global_route.tcl

# ============================================================================
# Reports
# ============================================================================

export SKIP_REPORT_METRICS = 1
