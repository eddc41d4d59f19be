# ----------------------------------------------------------------------------
# write_timing_view.tcl
# Liberty timing view of the routed block at one corner
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# The parasitics come before the constraints, since the port budgets count
# from the mean clock arrival of the routed tree.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $::env(LIBERTY)
