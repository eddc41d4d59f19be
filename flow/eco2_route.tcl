# ----------------------------------------------------------------------------
# eco2_route.tcl
# Spare cells rewired and routed beside the held release wiring
# ----------------------------------------------------------------------------

# A scratch session on the release DEF. Every net that the patch does not
# touch becomes special, with its wiring copied shape for shape as special
# wires, so that the router sees it as fixed metal. The router otherwise
# moves neighbours and clock trunks to make way, whatever their wire type or
# dont_touch mark says. Only the touched nets are routed, and their wiring
# is spliced into the release DEF afterwards.
source $::env(SCRIPTS_DIR)/util.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO2_BASE_DEF)

set block [ord::get_db_block]
source $::env(ECO2_PATCH_TCL)

proc net_named {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1001 "the patch names net $name, which the design does not hold"
    }
    return $net
}

set cells_before [llength [$block getInsts]]

# ============================================================================
# New nets
# ============================================================================

set touched {}
foreach name $eco2_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 1002 "new net $name already exists"
    }
    odb::dbNet_create $block $name
    dict set touched $name new
}

# ============================================================================
# Pin moves
# ============================================================================

# A used spare and the nets that it leaves or joins lose their dont_touch
# mark, which the release database holds and the DEF does not.
set moved 0
foreach connection $eco2_connections {
    lassign $connection name pin target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1003 "the patch names cell $name, which the design does not hold"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1004 "cell $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        utl::error FLW 1005 "pin $name $pin is a supply pin"
    }
    set net [net_named $block $target]
    set old [$iterm getNet]
    if {$old eq $net} {
        utl::warn FLW 1006 "pin $name $pin is on $target already"
        continue
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        if {![dict exists $touched [$old getName]]} {
            dict set touched [$old getName] changed
        }
        $iterm disconnect
    }
    if {![dict exists $touched $target]} {
        dict set touched $target changed
    }
    $iterm connect $net
    incr moved
}
utl::info FLW 1007 "$moved pins moved, [dict size $touched] nets to route"

# Every touched net with a load keeps exactly one driver
dict for {name kind} $touched {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        utl::error FLW 1008 "net $name has $drivers drivers and $loads loads after the patch"
    }
}

# ============================================================================
# Held wiring
# ============================================================================

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::info FLW 1009 "$held nets held as $boxes special shapes"

# ============================================================================
# Routing
# ============================================================================

set nets_file [open $::env(ECO2_NETS) w]
dict for {name kind} $touched {
    puts $nets_file "$name $kind"
}
close $nets_file

set violations 0
set antennas   0
if {[dict size $touched] > 0} {
    # The patch's wires stay on the layers that the plan names for it
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO2_TOP_LAYER)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt -verbose

    set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
                        -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt]
    append_env_var route_args OR_SEED -or_seed 1
    if {[env_var_exists_and_non_empty ECO2_ROUTE_ARGS]} {
        lappend route_args {*}$::env(ECO2_ROUTE_ARGS)
    }
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]

    set antenna_report [open $::env(REPORTS_DIR)/eco2_route_antennas.rpt w]
    dict for {name kind} $touched {
        set count [check_antennas -net $name]
        puts $antenna_report [format "%-48s %4d" $name $count]
        incr antennas $count
    }
    close $antenna_report
}

# ============================================================================
# Checks
# ============================================================================

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    utl::error FLW 1010 "the route changed the cell count from $cells_before to $cells_after"
}

set open {}
dict for {name kind} $touched {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {$violations > 0 || $antennas > 0 || [llength $open] > 0} {
    utl::error FLW 1011 "the route left $violations violations, $antennas antenna violations and\
        [llength $open] nets without wire ([lrange $open 0 4])"
}

write_def $::env(ECO2_ROUTED_DEF)
