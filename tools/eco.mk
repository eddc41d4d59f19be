# ----------------------------------------------------------------------------
# eco.mk
# Router messages that the layout stages check for
# ----------------------------------------------------------------------------

# The router's message for a Liberty timing group that a session passes by,
# because the cells were linked to another corner's file that lacks it. No
# layout stage may have one, nor the ECO's timing sessions.
LAYOUT_DROPPED_GROUP = STA-1122
