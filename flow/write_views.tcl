# ----------------------------------------------------------------------------
# write_views.tcl
# Abstract, netlist and parasitics of the routed block
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]
set views $::env(VIEWS)

# ============================================================================
# Abstract
# ============================================================================

# Signals are routed over the whole core, so every layer in use is blocked
# outside the pins.
write_abstract_lef -bloat_occupied_layers $views/scafell_tce.lef

# ============================================================================
# Netlist
# ============================================================================

# Fill, decap and tap cells carry no logic and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $views/scafell_tce.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so the slow and the fast corner
# share one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
    write_spef $views/scafell_tce.$corner.spef
}
