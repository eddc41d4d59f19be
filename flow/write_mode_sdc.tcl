# ----------------------------------------------------------------------------
# write_mode_sdc.tcl
# Self-contained constraints of one mode
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)

# ============================================================================
# Corners and parasitics
# ============================================================================

# With CORNER given, the session holds that corner alone, as sign-off times
# it, and each port budget counts from the mean clock arrival at that corner.
# Without it both corners are loaded, and the cells are linked to the slow
# one, so the fast corner's XOR2 and XNOR2 groups that it lacks are passed by.
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_spef $::env(SPEF)
} else {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
        read_spef -corner $corner $::env([string toupper $corner]_SPEF)
    }
}

# ============================================================================
# Constraints
# ============================================================================

# The mode's own file is sourced as sign-off reads it, from the repository
# root with the tree built, so each port budget is written as a number
# against a reference register.
set mode $::env(MODE)
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

set written $::env(OUTPUT).written
write_sdc -no_timestamp $written

# ============================================================================
# Driving cells
# ============================================================================

# The writer names the slow library of the driving cell, which no fast-corner
# session has. The option is dropped so that the cell is found in the
# libraries of either corner.
set source [open $written]
set text [read $source]
close $source
set lines {}
foreach line [split [string trimright $text \n] \n] {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    lappend lines $line
}

set target [open $::env(OUTPUT) w]
puts $target [join $lines \n]
close $target
file delete $written
