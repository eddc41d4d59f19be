# ----------------------------------------------------------------------------
# eco.mk
# Router messages that the ECO of release 1.1 checks for
# ----------------------------------------------------------------------------

# The router's message for a Liberty timing group that a session passes by,
# because the cells were linked to another corner's file that lacks it. The
# ECO's timing sessions must have none.
LAYOUT_DROPPED_GROUP = STA-1122
