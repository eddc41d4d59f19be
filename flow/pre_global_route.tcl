# ----------------------------------------------------------------------------
# pre_global_route.tcl
# M6 reserve of the global route stage
# ----------------------------------------------------------------------------

# Global routing left one or two M6 edges a track over the platform's 25%
# reserve beside the macros in every run, and detailed routing closed those
# places without a violation each time. M6 keeps 15% back instead.
set_global_routing_layer_adjustment M6 0.15
