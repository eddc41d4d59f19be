# ----------------------------------------------------------------------------
# eco_apply.tcl
# Functional patch applied to the routed release database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_route.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

proc net_named {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 971 "the patch names net $name, which the database does not hold"
    }
    return $net
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# A net's pins with their cells, masters and places, to find the nets that
# the patch touched.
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
# Start state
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

# Fill is taken out so that the new cells find room. Every filler that
# the new cells do not cover goes back under its own name.
remove_fillers
global_route -start_incremental

# ============================================================================
# New nets and cells
# ============================================================================

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 972 "net $name already exists"
    }
    odb::dbNet_create $block $name
}

set added {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 973 "cell $name of $master was not created"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [net_named $block $net]
    }
    lappend added $inst
}

# Each new register is a scan flop like every other functional register
set registers {}
foreach flop $eco_flops {
    lassign $flop name master pins peers
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 974 "register $name of $master was not created"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [net_named $block $net]
    }
    lappend added $inst
    lappend registers [list $inst $peers]
}

# ============================================================================
# Changed inputs
# ============================================================================

set old_nets {}
foreach sink $eco_sinks {
    lassign $sink name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 975 "the patch names cell $name, which the database does not hold"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_named $block $net]
}

# ============================================================================
# Sweep
# ============================================================================

# A gate whose outputs drive nothing is removed, and then the gates that
# only it read. Registers, macros, clock gates, taps and untouchable cells
# stay.
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc is_gate {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    expr {![regexp {^(SDF|DFF|ICG|DHL|DLL|TAP)} [$master getName]]}
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[has_loads $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_gate $driver]} continue
    set dead 1
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isOutputSignal] && [has_loads $other]} { set dead 0 }
        if {[$iterm isInputSignal]} { lappend inputs $other }
    }
    if {!$dead} continue
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        if {[lsearch -exact $pending $input] < 0} { lappend pending $input }
    }
}
utl::info FLW 976 "[llength $added] cells added, [llength $removed] gates swept"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean place of the pins that it connects to,
# found over a few rounds for cells that connect to new cells only. The
# legalizer then moves only the new cells.
set estimate {}
foreach inst $added {
    dict set estimate [$inst getName] {}
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $estimate $name]} {
                    set point [dict get $estimate $name]
                    if {$point eq ""} continue
                } else {
                    set point [place_of $neighbour]
                }
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set estimate [$inst getName] \
                [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

foreach inst $added {
    set point [dict get $estimate [$inst getName]]
    if {$point eq ""} {
        utl::error FLW 977 "[$inst getName] connects to no placed pin"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Two sites of room on each side of a new cell keep its pins clear of its
# neighbours' wires. Without them the first pass of the router left 21
# violations, which it cleared by routing 12 release nets again that the
# patch did not touch; with them, 6.
set_placement_padding -instances $added -left 2 -right 2
detailed_placement
set_placement_padding -instances $added -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved > 0} {
    utl::error FLW 978 "$moved cells of the release moved in the placement of the patch"
}

# ============================================================================
# Scan
# ============================================================================

# A new register goes into a chain just ahead of the nearest scan flop of
# its clock, new registers already in a chain included: it takes that flop's
# scan input, clock leaf and scan enable, and that flop's scan input takes
# the new register's output. New registers next to each other so share one
# hop of the chain, one clock leaf and one scan enable net, which leaves
# fewer release nets to route again.
set taken  {}
set joined {}
foreach entry $registers {
    lassign $entry inst peers
    lassign [place_of $inst] x y
    set nearest NULL
    set best    inf
    foreach peer [concat [lmap name $peers { $block findInst $name }] $joined] {
        if {$peer eq "NULL" || [$peer findITerm SI] eq "NULL" || [lsearch -exact $taken $peer] >= 0} continue
        lassign [place_of $peer] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best    $distance
            set nearest $peer
        }
    }
    if {$nearest eq "NULL"} {
        utl::error FLW 979 "no scan flop of the clock of [$inst getName] to join"
    }
    lappend taken $nearest

    set scan_input [$nearest findITerm SI]
    set chain_net  [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    utl::info FLW 980 [format "%s joins the chain ahead of %s, %.1f um away" \
                           [$inst getName] [$nearest getName] [expr {$best / 4000.0}]]
    lappend joined $inst
}

# Chains traced from each scan input port through flops and the buffers of
# their scan paths, for the shift simulation
proc next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 12} {incr depth} {
        set following {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend following [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $following
    }
    return NULL
}

set chain_file [open $::env(SCAN_CHAINS) w]
for {set number 0} {$number < 16} {incr number} {
    set net    [[$block findBTerm "scan_in\[$number\]"] getNet]
    set length 0
    while {[set flop [next_flop $net]] ne "NULL"} {
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$length > 2000} {
            utl::error FLW 981 "scan chain $number does not end"
        }
    }
    puts $chain_file "$number $length"
    utl::info FLW 982 "scan chain $number: $length flops"
}
close $chain_file

# ============================================================================
# Routing
# ============================================================================

global_connect

set rerouted 0
dict for {name pins} [pin_places $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    incr rerouted
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 983 "$rerouted nets to route"

global_route -end_incremental

set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
lappend route_args -output_drc $::env(REPORTS_DIR)/5_3_eco_patch_drc.rpt
detailed_route {*}$route_args

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_patch_antennas.log]
if {$violations > 0 || $antennas > 0 || ![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/5_3_eco_patch_failed.odb
    utl::error FLW 984 "the patch's route left $violations violations, $antennas antenna violations or open nets"
}

# ============================================================================
# Fill
# ============================================================================

set covered {}
foreach inst $added {
    set box [$inst getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [$db findMaster $master]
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
    incr restored
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# ============================================================================
# Report
# ============================================================================

set report [open $::env(RESULTS_DIR)/5_3_eco_patch.rpt w]
puts $report "Patch $::env(ECO_PATCH) on the release database\n"
foreach {label value} [list "cells added" [llength $added] "gates swept" [llength $removed] \
                           "release cells moved" $moved "nets rerouted" $rerouted \
                           "fillers kept" $restored "fillers removed" [expr {[llength $fillers] - $restored}] \
                           "router violations" $violations "antenna violations" $antennas] {
    puts $report [format "%-20s %8d" $label $value]
}
puts $report "\nGates swept"
foreach name [lsort $removed] {
    puts $report "    $name"
}
close $report
