# ----------------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a layout without scan outputs and taps
# ----------------------------------------------------------------------------

# For equivalence with the RTL, whose scan outputs are tied: the ports go
# from this scratch session, and the database itself is not written.
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
