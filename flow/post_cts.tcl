# ----------------------------------------------------------------------------
# post_cts.tcl
# Macro clocks, propagated constraints and timing repair after the tree
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_paths.tcl

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro clock pin goes on the output net of the nearest tree buffer of
# the tree it was taken from, so the macros are clocked with the registers.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set property [odb::dbStringProperty_find $inst "clock_$pin"]
        if {$property eq "NULL"} continue

        set root [$block findNet [$property getValue]]
        set best ""
        set best_distance 0
        set box [$inst getBBox]
        foreach buffer [clock_paths::downstream $block $root] {
            set place [$buffer getBBox]
            set distance [expr {abs([$place xCenter] - [$box xMin]) + abs([$place yCenter] - [$box yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            $iterm connect $root
        } else {
            foreach output [$best getITerms] {
                if {[$output isOutputSignal]} { $iterm connect [$output getNet] }
            }
        }
        odb::dbProperty_destroy $property
    }
}

# ============================================================================
# Constraints with the tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it exists.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
