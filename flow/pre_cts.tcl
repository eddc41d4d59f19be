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
# The deep-history part holds the OCCs below u_core.
foreach {port occ} {clk_trc u_occ_trc clk_noc u_occ_noc} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set y [expr {[$core yMin] + round(0.54 * $unit)}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match "$occ.*" [$inst getName]] && ![string match "u_core.$occ.*" [$inst getName]]} continue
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
# the register tree afterwards. Where a clock gate drives a macro pin alone,
# the pin stays on the gate and the gate's clock pin comes off instead, so
# that the gate becomes the macro's driver. The net that each pin leaves is
# kept as a property, and a gate also keeps the macro pin that it drives.
foreach port {clk_trc clk_noc clk_ring} {
    foreach iterm [dict get [clock_paths::reach $block $port] macro_pins] {
        set net    [$iterm getNet]
        set driver [$net getFirstOutput]
        set sink   $iterm
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 2} {
            set gate [$driver getInst]
            set sink [$gate findITerm CLK]
            odb::dbStringProperty_create $gate clock_target [[$iterm getInst] getName]
            odb::dbStringProperty_create $gate clock_target_pin [[$iterm getMTerm] getName]
        }
        set inst [$sink getInst]
        set pin  [[$sink getMTerm] getName]
        odb::dbStringProperty_create $inst "clock_$pin" [[$sink getNet] getName]
        $sink disconnect
    }
}
