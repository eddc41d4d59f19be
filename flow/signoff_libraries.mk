# ----------------------------------------------------------------------------
# signoff_libraries.mk
# Liberty files that sign-off times each corner with
# ----------------------------------------------------------------------------

FLOW_HOME          ?= /opt/orfs/flow
SIGNOFF_LIB_DIR     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_VTS         = RVT LVT SLVT

# ============================================================================
# Kit cells and macros
# ============================================================================

# The FF SIMPLE RVT file named for revision 211120 is a link to revision
# 250407, whose XOR2 and XNOR2 have a group from each input without a
# condition, which the SS file lacks. Sign-off reads it under the 211120
# name, one corner a session. A session that holds both corners links the
# cells at SS and passes those groups by.
signoff_cells       = $(foreach vt,$(SIGNOFF_VTS), \
                        $(SIGNOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                        $(SIGNOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                        $(SIGNOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                        $(SIGNOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                        $(SIGNOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SIGNOFF_MACRO_LIBS  = $(SIGNOFF_LIB_DIR)/fakeregfile_128x64.lib \
                      $(SIGNOFF_LIB_DIR)/fakeram_256x64.lib

SIGNOFF_SLOW_LIBS  := $(strip $(call signoff_cells,SS) $(SIGNOFF_MACRO_LIBS))
SIGNOFF_FAST_LIBS  := $(strip $(call signoff_cells,FF) $(SIGNOFF_MACRO_LIBS))

# ============================================================================
# Presence
# ============================================================================

$(foreach file,$(SIGNOFF_SLOW_LIBS) $(SIGNOFF_FAST_LIBS), \
  $(if $(realpath $(file)),,$(error signoff_libraries.mk: $(file) does not exist)))
