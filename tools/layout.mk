# ----------------------------------------------------------------------------
# layout.mk
# Layout flow settings that need the router's own options
# ----------------------------------------------------------------------------

# ============================================================================
# Placement
# ============================================================================

# Sourced by flow/scan_stitch.tcl once the chains are stitched.
SCAN_ENABLE_TREE_TCL = $(CURDIR)/tools/scan_enable_tree.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder spends skew on data paths unless -max_skew bounds it. The
# bound leaves part of the 80 ps limit to the macro clock pins, which are hung
# on the tree afterwards, and to routing.
CTS_MAX_SKEW         = 40
CTS_ARGS             = -buf_list BUFx12_ASAP7_75t_SL -max_skew $(CTS_MAX_SKEW)

# ============================================================================
# ECO
# ============================================================================

# The ECO's hold repair pads only the ends under its margin. Left to pad the
# ends that already met it too, a 15 ps margin cost 689 buffers and 1,979
# resized cells on the routed block instead of 12 and 78.
ECO_HOLD_REPAIR_ARGS = -hold_missed_only

LAYOUT_SETTINGS      = SCAN_ENABLE_TREE_TCL=$(SCAN_ENABLE_TREE_TCL) CTS_ARGS="$(CTS_ARGS)" \
                       ECO_HOLD_REPAIR_ARGS="$(ECO_HOLD_REPAIR_ARGS)"

# ============================================================================
# Liberty groups passed by
# ============================================================================

include tools/eco.mk

# A stage fails if one of its logs holds the router's message for a Liberty
# group passed by at link time. The count of each log is printed, and a log
# that is missing fails too.
check_dropped_groups = @failed=0; \
    for log in $(1); do \
        count=$$(grep -c '$(LAYOUT_DROPPED_GROUP)' $$log); \
        printf '%-36s %s %s\n' "$${log\#\#*/}" $(LAYOUT_DROPPED_GROUP) "$${count:-missing}"; \
        [ "$$count" = 0 ] || failed=1; \
    done; \
    [ $$failed -eq 0 ] || { echo "$(LAYOUT_DROPPED_GROUP) in a log of this stage" >&2; exit 1; }
