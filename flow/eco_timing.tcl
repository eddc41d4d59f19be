# ----------------------------------------------------------------------------
# eco_timing.tcl
# Timing repair of the patched layout at one corner
# ----------------------------------------------------------------------------

# One corner is loaded in each session. With both, the fast corner's XOR2
# and XNOR2 arcs that the slow Liberty lacks are dropped at link time, so
# hold at FF would be repaired without them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

set db     [ord::get_db]
set block  [ord::get_db_block]
set corner $::env(ECO_CORNER)
set stem   $::env(ECO_OUTPUT)
set spef   $::env(RESULTS_DIR)/$stem.spef
set margin $::env(ECO_HOLD_MARGIN)
set modes  {func shift capture}
set notes  {}

proc worst_slacks {} {
    set slacks {}
    foreach scene $::scenes {
        dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $slacks
}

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

# ============================================================================
# Modes
# ============================================================================

# The platform's extraction rules hold a single model, which serves both
# corners. Each mode's constraints were written beforehand in a session of
# that mode alone, with the port budgets as numbers.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

set scenes {}
set_mode flow
foreach mode $modes {
    set_mode $mode
    set scene ${mode}_$corner
    define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    read_spef -corner $scene $spef
    lappend scenes $scene
    read_sdc -mode $mode $::env(RESULTS_DIR)/5_4_eco.$mode.$corner.sdc
}
set before_slacks [worst_slacks]

# ============================================================================
# Repair
# ============================================================================

set cells_before {}
set fillers      {}
foreach inst [$block getInsts] {
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] {*}$place]
    } else {
        dict set cells_before [$inst getName] $place
    }
}
set pins_before [pin_places $block]

remove_fillers
global_route -start_incremental

# Hold at FF pads only the ends under the margin; setup at SS repairs only
# failing ends, of which the release had none.
foreach mode $modes {
    set_scene ${mode}_$corner
    if {$corner eq "fast"} {
        repair_timing -hold -hold_margin $margin {*}$::env(ECO_HOLD_REPAIR_ARGS) -verbose
        set worst [worst_slack -min -scene ${mode}_$corner]
        if {$worst < $margin} {
            lappend notes [format "%s: hold at FF left at %.1f ps, under the %s ps margin" $mode $worst $margin]
        }
    } else {
        repair_timing -setup -verbose
    }
}

# ============================================================================
# Placement
# ============================================================================

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added   {}
set resized {}
set moved   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]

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
global_route -end_incremental

set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
lappend route_args -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt
detailed_route {*}$route_args

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]
if {$violations > 0 || $antennas > 0 || ![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/${stem}_failed.odb
    utl::error FLW 991 "the route after repair left $violations violations, $antennas antenna violations or open nets"
}

# ============================================================================
# Fill
# ============================================================================

# Fillers go back under their own names wherever new or moved cells leave
# room, and new fillers close the rest.
set covered {}
foreach inst [concat $added [lmap name $moved { $block findInst $name }] [lmap name $resized { $block findInst $name }]] {
    set box [$inst getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell  [$db findMaster $master]
    set x_max [expr {$x + [$cell getWidth]}]
    set y_max [expr {$y + [$cell getHeight]}]
    set free 1
    foreach box $covered {
        lassign $box bx by bx_max by_max
        if {$x < $bx_max && $bx < $x_max && $y < $by_max && $by < $y_max} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_[string toupper $corner]_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach scene $scenes {
    read_spef -corner $scene $spef
}
set after_slacks [worst_slacks]

write_db $::env(RESULTS_DIR)/$stem.odb

# ============================================================================
# Report
# ============================================================================

set report [open $::env(RESULTS_DIR)/$stem.rpt w]
puts $report "Timing repair at the $corner corner with a hold margin of $margin ps\n"
foreach {label value} [list "cells added" [llength $added] "cells resized" [llength $resized] \
                           "cells moved" [llength $moved] "cells removed" $removed \
                           "nets rerouted" $rerouted "router violations" $violations \
                           "antenna violations" $antennas] {
    puts $report [format "%-20s %8d" $label $value]
}
foreach {label names} [list "Moved" $moved "Resized" $resized] {
    if {[llength $names]} {
        puts $report "\n$label"
        foreach name [lsort $names] { puts $report "    $name" }
    }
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
foreach note $notes {
    puts $report $note
}
close $report

if {$negative > 0} {
    utl::error FLW 992 "$negative scenes have negative slack after the repair"
}
