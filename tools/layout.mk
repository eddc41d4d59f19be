# ----------------------------------------------------------------------------
# layout.mk
# Layout flow settings that need the router's own options
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder spends skew on data paths unless -max_skew bounds it. The
# bound leaves part of the 80 ps limit to the macro clock pins, which are hung
# on the tree afterwards, and to routing.
CTS_MAX_SKEW       = 40
CTS_ARGS           = -buf_list BUFx12_ASAP7_75t_SL -max_skew $(CTS_MAX_SKEW)

LAYOUT_SETTINGS    = CTS_ARGS="$(CTS_ARGS)"
