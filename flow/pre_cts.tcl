# ----------------------------------------------------------------------------
# pre_cts.tcl
# OCCs beside their pins, macro clocks off the tree
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_paths.tcl

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# OCCs at the tree roots
# ============================================================================

# The placer pulls each OCC towards scan_clk and the ring mux, far from its
# own clock pin. Every cell of the OCC goes to the rows just inside the pin,
# so that the tree starts where the clock enters. The legalizer spreads them.
foreach {port occ} {clk_trc u_occ_trc clk_noc u_occ_noc} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set y [expr {[$core yMin] + round(0.54 * $unit)}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match "$occ.*" [$inst getName]]} continue
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$pin_x - $width / 2}] $y
        incr moved
    }
    if {$moved == 0} {
        utl::error FLW 931 "no cells of $occ"
    }
    utl::info FLW 932 "$moved cells of $occ moved beside $port"
}

detailed_placement

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would put the macros on a tree of their own and clock them
# well before the registers. Their clock pins come off here and are hung on
# the register tree afterwards. The net of each pin is kept as a property.
foreach port {clk_trc clk_noc clk_ring} {
    foreach iterm [dict get [clock_paths::reach $block $port] macro_pins] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        odb::dbStringProperty_create $inst "clock_$pin" [[$iterm getNet] getName]
        $iterm disconnect
    }
}
