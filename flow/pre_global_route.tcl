# ----------------------------------------------------------------------------
# pre_global_route.tcl
# M6 reserve and hold margin of the global route stage
# ----------------------------------------------------------------------------

# Global routing left one or two M6 edges a track over the platform's 25%
# reserve beside the macros in every run, and detailed routing closed those
# places without a violation each time. M6 keeps 15% back instead.
set_global_routing_layer_adjustment M6 0.15

# The repair after global routing reads the wires from the global routes,
# which read at most a few ps better than extraction near the margin
# (specification, section 12.5), so it takes a hold margin of its own.
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_GLOBAL_ROUTE)
