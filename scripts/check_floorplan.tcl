# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Holds the placed design to the floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/clock_paths.tcl

set passed 0
set failed 0

proc result {name ok detail} {
    upvar #0 passed passed failed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-24s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-24s %s" $name $detail]
    }
}

# A check that stops with an error fails; it never passes silently.
proc check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        result $name 0 "could not run: $message"
    }
}

proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# ============================================================================
# Inputs
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Settings of the layout flow, as NAME = VALUE lines. An included file is
# read where it is included, so that later lines override it.
proc read_settings {path} {
    upvar #0 settings settings
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
            read_settings [string map [list {$(PROJECT_ROOT)} [pwd]] $included]
        } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}
set settings {}
read_settings $::env(FLOW_CONFIG)

proc setting {name} {
    upvar #0 settings settings
    if {![dict exists $settings $name]} { error "$name is not set in $::env(FLOW_CONFIG)" }
    dict get $settings $name
}

# Targets of each part, by the top module that the database holds. The
# base part's come from the compact die of release 4.0 (block specification,
# section 18.1). The deep-history part keeps them until its first full
# layout gives its own.
set part_targets {
    scafell_tce      {capture_banks 4 utilization_max 83.0 trace_band_max 92.0}
    scafell_tce_h256 {capture_banks 8 utilization_max 83.0 trace_band_max 92.0}
}
set part [$block getName]
if {![dict exists $part_targets $part]} {
    puts "FAIL [format %-24s part] no targets for the top module $part"
    puts "0 passed, 1 failed"
    exit 1
}
proc target {name} {
    upvar #0 part_targets part_targets part part
    dict get $part_targets $part $name
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ============================================================================
# Outline and utilization
# ============================================================================

# The die limit is the specification's, read from the limits file.
check outline {
    set die_limit ""
    set in_goal 0
    set file [open $::env(LIMITS)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*\[} $line]} { set in_goal 0 }
        if {[regexp {^\s*figure\s*=\s*"die_area_um2"} $line]} { set in_goal 1 }
        if {$in_goal && [regexp {^\s*max\s*=\s*([0-9.]+)} $line -> value]} { set die_limit $value }
    }
    close $file
    if {$die_limit eq ""} { error "no die_area_um2 limit in $::env(LIMITS)" }
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set area   [expr {$width * $height}]
    set aspect [expr {$width / $height}]
    set ok [expr {$area <= $die_limit && [near $aspect 1.5 0.02]}]
    result outline $ok [format "die %.3f x %.3f um, %.1f um2 (at most %s), aspect %.3f" \
        $width $height $area $die_limit $aspect]
}

# The compact die is planned at 79.6% after placement and about 81% after
# routing (block specification, section 18.1). At 84.5% after placement the
# hold repair found no room in the rows, so placement may fill at most 83%.
check utilization {
    set limit [target utilization_max]
    set area 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set share [expr {100.0 * $area / $core_area}]
    result utilization [expr {$share <= $limit}] [format "%.1f%% of the core after placement, at most %.0f%%" \
        $share $limit]
}

# The trace input registers sit in the band west of the first pin channel,
# and most hold buffers of the trace ports go there after placement. At 77.5%
# of the old die the band was 94.6% full after placement and the hold repair
# left 4.9 um2 of it free (design review, DR-48), so it may be at most 92%
# full.
check trace_band {
    set limit [target trace_band_max]
    set east ""
    foreach inst $macros {
        set x [expr {[[$inst getBBox] xMin] - round(5.04 * $unit)}]
        if {$east eq "" || $x < $east} { set east $x }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $east} continue
        set rows [expr {$rows + (min([$box xMax], $east) - [$box xMin]) * double([$box dy])}]
    }
    set filled 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], $east) - [$box xMin]}]
        if {$width > 0} { set filled [expr {$filled + $width * double([$box dy])}] }
    }
    if {$rows <= 0} { error "no rows west of the first pin channel" }
    set share [expr {100.0 * $filled / $rows}]
    result trace_band [expr {$share <= $limit}] [format "rows west of x %.2f um %.1f%% full after placement, at most %.0f%%" \
        [um $east] $share $limit]
}

check slvt_share {
    set slvt 0
    set counted 0
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name]} continue
        incr counted
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
    set share [expr {100.0 * $slvt / $counted}]
    result slvt_share [expr {$share <= 32.0}] [format "%.1f%% of %d cells, at most 32%%" $share $counted]
}

# ============================================================================
# Macros
# ============================================================================

# Capture banks carry capture in their names and the FIFO banks do not.
check macro_count {
    set capture 0
    set fifo    0
    set index   0
    foreach inst $macros {
        switch [[$inst getMaster] getName] {
            fakeregfile_128x64 { if {[string match *capture* [$inst getName]]} { incr capture } else { incr fifo } }
            fakeram_256x64     { incr index }
        }
    }
    set ok [expr {$capture == [target capture_banks] && $fifo == 4 && $index == 1 && [llength $macros] == $capture + 5}]
    result macro_count $ok "$capture capture banks (of [target capture_banks]), $fifo FIFO banks, $index index table,\
        [llength $macros] macros"
}

check macro_orientation {
    set wrong {}
    foreach inst $macros {
        if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    result macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "all R0 and fixed"}]
}

# Every macro is flush with the north or the south edge of the core. The
# FIFO keeps one bank of each column on each edge and the index table is
# south. A channel's capture banks share one edge and stand side by side,
# one pin channel apart.
check macro_edges {
    set wrong {}
    set north 0
    set south 0
    set edges {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend wrong "$name outside the core"
            continue
        } elseif {[near [um [$box yMax]] [um [$core yMax]] 0.05]} {
            incr north
            set edge north
        } elseif {[near [um [$box yMin]] [um [$core yMin]] 0.05]} {
            incr south
            set edge south
        } else {
            lappend wrong "$name on neither edge"
            continue
        }
        if {[string match *capture* $name]} {
            if {![regexp {capture_ring_([0-9]+)} $name -> channel]} {
                lappend wrong "$name names no capture ring"
            } else {
                dict lappend edges capture$channel [list $edge [$box xMin] [$box xMax]]
            }
        } elseif {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            if {$edge ne "south"} { lappend wrong "$name not on the south edge" }
        } else {
            dict incr edges fifo_$edge
        }
        foreach other $macros {
            set area [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
                [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                lappend wrong "$name overlaps [$other getName]"
            }
        }
    }
    foreach edge {north south} {
        if {![dict exists $edges fifo_$edge] || [dict get $edges fifo_$edge] != 2} {
            lappend wrong "not two FIFO banks on the $edge edge"
        }
    }
    dict for {key banks} $edges {
        if {![string match capture* $key]} continue
        set banks [lsort -real -index 1 $banks]
        if {[llength [lsort -unique [lmap bank $banks { lindex $bank 0 }]]] != 1} {
            lappend wrong "the banks of $key on both edges"
        }
        for {set index 1} {$index < [llength $banks]} {incr index} {
            set gap [expr {[um [lindex $banks $index 1]] - [um [lindex $banks [expr {$index - 1}] 2]]}]
            if {$gap > 5.5} { lappend wrong [format "the banks of %s %.2f um apart" $key $gap] }
        }
    }
    result macro_edges [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : \
        "$north flush north, $south flush south, each channel's banks side by side"}]
}

# Hard blockages cover each channel over the macro's full height. One of
# them is the clock slot's, at most four rows at the macro's clock pins,
# which stops short of the tap cells that end those rows. Where a tap stands
# inside the slot's rows, the slot keeps the wider side of it, which may end
# one tap short of the row keep-out, and a blockage of its own covers the
# other side. No other cell stands in the channel at placement.
check pin_channels {
    set wrong {}
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set edge_room  [expr {round(1.3 * $unit)}]
    set slot_room  [expr {round(2.2 * $unit)}]
    foreach inst $macros {
        set box  [$inst getBBox]
        set west [expr {[$box xMin] - round(5.0 * $unit)}]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[string match *clk [[$iterm getMTerm] getName]]} { lappend pins [[$iterm getBBox] yCenter] }
        }
        set spans {}
        set slots {}
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set area [$blockage getBBox]
            if {[$area xMax] <= $west || [$area xMin] >= [$box xMin] ||
                [$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
            set property [odb::dbStringProperty_find $blockage clock_slot]
            if {$property ne "NULL" && [$property getValue] eq [$inst getName]} {
                if {[$area xMax] < [$box xMin] - $slot_room} {
                    lappend wrong "[$inst getName] has a clock slot that stops short of its pins"
                }
                lappend slots [list [$area yMin] [$area yMax]]
            }
            if {[$area xMin] > $west + $edge_room && [$area xMax] < [$box xMin] - $edge_room} continue
            lappend spans [list [$area yMin] [$area yMax]]
        }
        set reach [$box yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $reach} break
            set reach [expr {max($reach, $high)}]
        }
        if {$reach < [$box yMax]} { lappend wrong "[$inst getName] has no 5 um keep-out over its full height" }
        if {[llength $slots] != 1} {
            lappend wrong "[$inst getName] has [llength $slots] clock slots"
        } else {
            lassign [lindex $slots 0] slot_low slot_high
            if {$slot_high - $slot_low > 4 * $row_height} {
                lappend wrong "[$inst getName] has a clock slot of [um [expr {$slot_high - $slot_low}]] um"
            }
            foreach pin $pins {
                if {$pin < $slot_low || $pin > $slot_high} { lappend wrong "[$inst getName] has a clock pin outside its slot" }
            }
        }
        foreach cell $cells {
            if {[$cell isFixed]} continue
            set place [$cell getBBox]
            if {[$place xMax] > $west && [$place xMin] < [$box xMin] &&
                [$place yMax] > [$box yMin] && [$place yMin] < [$box yMax]} {
                lappend wrong "[$cell getName] in the channel of [$inst getName]"
                break
            }
        }
    }
    result pin_channels [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "5 um west of every macro free, one clock slot each"}]
}

# ============================================================================
# Pins
# ============================================================================

check pin_sides {
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -glob $name {
            trc_*   { set side west;  set layers {M4} }
            axi_*   { set side east;  set layers {M4 M6} }
            default { set side south; set layers {M5} }
        }
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} {
            lappend wrong "$name unplaced"
            continue
        }
        set shape [lindex [$pin getBoxes] 0]
        set layer [[$shape getTechLayer] getName]
        switch $side {
            west  { set ok [expr {[$shape xMin] == [$die xMin]}] }
            east  { set ok [expr {[$shape xMax] == [$die xMax]}] }
            south { set ok [expr {[$shape yMin] == [$die yMin]}] }
        }
        if {!$ok || $layer ni $layers} { lappend wrong "$name on $layer off the $side edge" }
    }
    result pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "trace west, AXI east, the rest south"}]
}

# ============================================================================
# Routing layers
# ============================================================================

check routing_layers {
    set low  [setting MIN_ROUTING_LAYER]
    set high [setting MAX_ROUTING_LAYER]
    result routing_layers [expr {$low eq "M2" && $high eq "M7"}] "signals on $low to $high"
}

# ============================================================================
# Scan chains
# ============================================================================

# Follows a net through buffers and inverters to the scan inputs and ports
# that it reaches.
proc chain_next {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    list $flops $ports
}

check scan_chains {
    set domains [clock_paths::domains $block]
    set wrong {}
    set count {}
    set stitched 0
    for {set number 0} {$number < 16} {incr number} {
        set bterm [$block findBTerm "scan_in\[$number\]"]
        lassign [chain_next [$bterm getNet]] flops ports
        set members {}
        while {[llength $flops] == 1} {
            set flop [lindex $flops 0]
            lappend members $flop
            if {[llength $members] > 100000} break
            lassign [chain_next [[$flop findITerm QN] getNet]] flops ports
        }
        if {[llength $flops] > 1 || [lsearch -exact $ports "scan_out\[$number\]"] < 0} {
            lappend wrong "chain $number does not end on scan_out\[$number\]"
            continue
        }
        set kinds [lsort -unique [lmap flop $members {
            expr {[dict exists $domains [$flop getName]] ? [dict get $domains [$flop getName]] : "none"}
        }]]
        if {[llength $kinds] != 1} { lappend wrong "chain $number mixes $kinds" }
        if {[string match *meta_q* [[lindex $members end] getName]]} {
            lappend wrong "chain $number ends on [[lindex $members end] getName]"
        }
        dict incr count [lindex $kinds 0]
        incr stitched [llength $members]
    }
    # Spare flops stay off the chains, and a chain that took one would count
    # one flop too many.
    set scan 0
    foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan }
    }
    if {$stitched != $scan} { lappend wrong "$stitched of $scan scan flops on chains" }
    foreach {domain expected} {trc 13 noc 2 ring 1} {
        if {![dict exists $count $domain] || [dict get $count $domain] != $expected} {
            lappend wrong "[expr {[dict exists $count $domain] ? [dict get $count $domain] : 0}] $domain chains, not $expected"
        }
    }
    result scan_chains [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "16 chains, $stitched flops, 13 trc, 2 noc, 1 ring"}]
}

# ============================================================================
# Spare cells
# ============================================================================

# Every group holds the same mix and is fixed. A spare flop's scan input is
# held by a tie cell of its own group, never by a chain.
check spare_cells {
    set wrong {}
    set mixes {}
    foreach inst $cells {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {![regexp {^spare_[a-z0-9]+_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
            lappend wrong "$name does not follow the spare name scheme"
            continue
        }
        dict lappend mixes $group $kind
        if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
            lappend wrong "$name is [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
        }
        if {$kind eq "sdfh"} {
            set net [[$inst findITerm SI] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match "spare_*_${group}_tie*" [[$driver getInst] getName]]} {
                lappend wrong "$name/SI is not tied in its group"
            }
        }
    }
    set groups [setting SPARE_GROUPS]
    set first  [lsort [lindex [dict values $mixes] 0]]
    dict for {group kinds} $mixes {
        if {[lsort $kinds] ne $first} { lappend wrong "group $group holds [lsort $kinds]" }
    }
    foreach kind {nand2 nor2 inv buf xor2 aoi21 oai21 ao22 sdfh tielo tiehi} {
        if {$kind ni $first} { lappend wrong "no $kind in a group" }
    }
    if {[dict size $mixes] != $groups} { lappend wrong "[dict size $mixes] groups, not $groups" }
    set count [llength [concat {*}[dict values $mixes]]]
    result spare_cells [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "$count cells in $groups groups, fixed, flops off the chains"}]
}

check scan_enable_tree {
    set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
    set buffer [[lindex $port_loads 0] getInst]
    if {[llength $port_loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        result scan_enable_tree 0 "[llength $port_loads] loads on the scan_en port net, not one port buffer"
    } else {
        set loads [expr {[llength [[[$buffer findITerm Y] getNet] getITerms]] - 1}]
        result scan_enable_tree [expr {$loads <= 64}] "$loads loads behind the scan_en port buffer, at most 64"
    }
}

# ============================================================================
# Verdict
# ============================================================================

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
