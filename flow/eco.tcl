# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair at one corner and incremental routing
# ----------------------------------------------------------------------------

# The session holds one corner, and repairs hold at FF or setup at SS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set corner  $::env(ECO_CORNER)
set stem    $::env(ECO_OUTPUT)
set spef    $::env(RESULTS_DIR)/$stem.spef
set margin  $::env(HOLD_MARGIN_ECO)
set modes   {func shift capture}
set notes   {}
set times   {}

proc timed {step script} {
    set start [clock milliseconds]
    uplevel 1 $script
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    lappend ::times $step $seconds
    utl::info FLW 961 [format "%-24s %8.1f s" $step $seconds]
}

proc worst_slacks {} {
    set slacks {}
    foreach scene $::scenes {
        dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $slacks
}

# ============================================================================
# Modes
# ============================================================================

# The platform's extraction rules hold a single model, so one extraction
# serves the slow and the fast corner alike.
timed extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

# Each mode gets a scene at the session's corner. The flow's own scene is
# left in a mode without constraints, because a mode otherwise keeps it as
# its first scene. Each mode's constraints were written beforehand by
# write_mode_sdc.tcl in a session of that mode and corner alone, with the
# port budgets as numbers. Read here, the project's constraints would look
# for the reference register of each budget among the scenes of every mode:
# in layout r5 a ring port in capture was measured from a trc register and
# read a hold miss of 136 ps that did not exist.
set scenes {}
set_mode flow
timed constraints {
    foreach mode $modes {
        set_mode $mode
        set scene ${mode}_$corner
        define_scene $scene -mode $mode -liberty $::env(LIB_FILES)
        read_spef -corner $scene $spef
        lappend scenes $scene
        read_sdc -mode $mode $::env(RESULTS_DIR)/5_4_eco.$mode.$corner.sdc
    }
}

set before_slacks [worst_slacks]

# ============================================================================
# Repair
# ============================================================================

remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A net is routed again when any of its pins is on a new, resized or moved
# cell, or was taken off or added.
proc pin_places {block} {
    set places {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}
set pins_before [pin_places $block]

global_route -start_incremental

timed repair {
    foreach mode $modes {
        set_scene ${mode}_$corner
        if {$corner eq "fast"} {
            repair_timing -hold -hold_margin $margin {*}$::env(ECO_HOLD_REPAIR_ARGS) -verbose
            set worst [worst_slack -min -scene ${mode}_$corner]
            if {$worst < $margin} {
                lappend notes [format "%s: hold repair at FF left %.1f ps, under the %s ps margin" $mode $worst $margin]
            }
        } else {
            repair_timing -setup -verbose
        }
    }
}

# ============================================================================
# Placement
# ============================================================================

# Every cell that the repair left as it was is locked, so that the
# legalizer moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

timed placement {
    detailed_placement
}

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

# ============================================================================
# Routing
# ============================================================================

set rerouted 0
dict for {name pins} [pin_places $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    incr rerouted
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 962 "$added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets to route"

timed "global route" {
    global_route -end_incremental
}

# The flow's own settings, or DETAILED_ROUTE_ARGS in their place as in the
# route stage
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
lappend route_args -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt

# A session that changed no pin has nothing to route.
set violations 0
if {$rerouted > 0} {
    timed "detailed route" {
        detailed_route {*}$route_args
    }
    set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]
if {$violations > 0 || $antennas > 0 || ![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/${stem}_failed.odb
    utl::error FLW 964 "the ECO route left $violations violations, $antennas antenna violations or open nets"
}

# ============================================================================
# Fill and checks
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

timed "final extraction" {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}
set after_slacks [worst_slacks]

write_db $::env(RESULTS_DIR)/$stem.odb

# ============================================================================
# Report
# ============================================================================

set report [open $::env(RESULTS_DIR)/$stem.rpt w]
if {$corner eq "fast"} {
    puts $report "Hold repair at FF on $::env(ECO_INPUT) with a hold margin of $margin ps\n"
} else {
    puts $report "Setup repair at SS on $::env(ECO_INPUT)\n"
}
foreach {label value} [list "cells added" $added "cells resized" $resized "cells moved" $moved \
                           "cells removed" $removed "nets rerouted" $rerouted \
                           "router violations" $violations "antenna violations" $antennas] {
    puts $report [format "%-20s %8d" $label $value]
}

puts $report "\nWorst slack in ps, from the extracted layout before and after\n"
puts $report [format "%-16s %12s %12s %12s %12s" scene setup_before setup_after hold_before hold_after]
set negative 0
foreach scene $scenes {
    lassign [dict get $before_slacks $scene] setup_before hold_before
    lassign [dict get $after_slacks $scene] setup_after hold_after
    puts $report [format "%-16s %12.1f %12.1f %12.1f %12.1f" $scene $setup_before $setup_after $hold_before $hold_after]
    if {$setup_after < 0 || $hold_after < 0} { incr negative }
}

puts $report "\nRun time in s\n"
foreach {step seconds} $times {
    puts $report [format "%-20s %8.1f" $step $seconds]
}

if {[llength $notes]} {
    puts $report ""
    foreach note $notes { puts $report $note }
}
close $report

if {$negative > 0} {
    utl::error FLW 965 "$negative scenes have negative slack after the ECO"
}
