# ----------------------------------------------------------------------------
# pre_cts.tcl
# Macro clock pins off the tree before clock tree synthesis
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_paths.tcl

# The tree builder would put the macros on a tree of their own and clock them
# well before the registers. Their clock pins come off here and are hung on
# the register tree afterwards. The net of each pin is kept as a property.
set block [ord::get_db_block]

foreach port {clk_trc clk_noc clk_ring} {
    foreach iterm [dict get [clock_paths::reach $block $port] macro_pins] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        odb::dbStringProperty_create $inst "clock_$pin" [[$iterm getNet] getName]
        $iterm disconnect
    }
}
