# ----------------------------------------------------------------------------
# post_cts.tcl
# Macro clock drivers, propagated constraints and setup repair
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_paths.tcl

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ============================================================================
# Macro clock drivers
# ============================================================================

# Each macro clock pin is hung on the net above the nearest leaf buffer of
# the tree that it was taken from. Hung on the leaf itself, the long wire to
# the macro's west edge clocked the macros about 60 ps after the registers.
# A pin of its own gets a new SLVT buffer as its driver. A pin behind a clock
# gate keeps the gate as its driver, and the gate's clock input joins the
# tree in the buffer's place.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set drivers {}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set property [odb::dbStringProperty_find $inst "clock_$pin"]
        if {$property eq "NULL"} continue

        set root   [$block findNet [$property getValue]]
        set target [odb::dbStringProperty_find $inst "clock_target"]
        if {$target eq "NULL"} {
            set macro $inst
            set macro_pin $iterm
        } else {
            set target_pin [odb::dbStringProperty_find $inst "clock_target_pin"]
            set macro [$block findInst [$target getValue]]
            set macro_pin [$macro findITerm [$target_pin getValue]]
            odb::dbProperty_destroy $target
            odb::dbProperty_destroy $target_pin
        }
        odb::dbProperty_destroy $property

        set box  [$macro_pin getBBox]
        set best ""
        set best_distance 0
        foreach leaf [clock_paths::downstream $block $root] {
            set place [$leaf getBBox]
            set distance [expr {abs([$place xCenter] - [$box xMin]) + abs([$place yCenter] - [$box yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            $iterm connect $root
            continue
        }
        set feed [[$best findITerm A] getNet]

        if {$target eq "NULL"} {
            set name   "macro_clock_[$inst getId]_$pin"
            set driver [odb::dbInst_create $block $clock_buffer ${name}_buffer]
            set net    [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            [$driver findITerm A] connect $feed
            [$driver findITerm Y] connect $net
            $iterm connect $net
        } else {
            set driver $inst

            # A gate is fed one level further up than a buffer would be. Its
            # own delay then stands in for that level, and the macro is
            # clocked a little ahead of the registers around it. Fed like a
            # buffer, the gated macros came 40 ps after the registers, and
            # their inputs took 2,038 hold buffers instead of 549 (run 022).
            set above [$feed getFirstOutput]
            if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
                set feed [[[$above getInst] findITerm A] getNet]
            }
            $iterm connect $feed

            # The RTL's ICGx1 drove the wire from the open end of a north
            # channel to its macro's pin, about 34 um, with 320 ps of slew at
            # SS and clocked the macros 130 ps after the registers. The gate
            # takes the x4 size of its own flavour.
            set strong [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$inst getMaster] getName] ICGx4]]
            if {$strong eq "NULL"} {
                utl::error FLW 945 "no x4 size of [[$inst getMaster] getName]"
            }
            $inst swapMaster $strong
        }
        lappend drivers [list $driver $macro $box]
        utl::info FLW 941 "[$macro getName]/[[$macro_pin getMTerm] getName] driven by [$driver getName] below [$best getName]"
    }
}

# Every driver is placed in the rows of its own macro's pin channel, on the
# free site nearest the pin, and is fixed there. The channel is 5.04 um wide
# and keeps rows beside the macro only in its clock slot at the clock pins
# (macro_place.tcl), which the search below finds first. Where no site there
# is free, a near one that holds only movable cells is taken, and the
# legalizer moves those.
set channel [expr {round(5.04 * $unit)}]
set halo    [expr {round(1.08 * $unit)}]

set driver_names {}
foreach entry $drivers {
    dict set driver_names [[lindex $entry 0] getName] 1
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    if {[dict exists $driver_names [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst isFixed]]
}

# A site over movable cells counts 2 um further than a free one, so that a
# slot site beats the open end of the channel even where tie cells or the
# gate itself stood in the slot.
set movable_cost [expr {round(2.0 * $unit)}]

# The hard blockage over each channel's clock slot (clock_slots.tcl) is
# removed, so that the gates can take the slot's rows. So is the one beside
# a tap inside the slot, or its sites would stay empty through fill.
foreach blockage [$block getBlockages] {
    set property [odb::dbStringProperty_find $blockage clock_slot]
    if {$property eq "NULL"} {
        set property [odb::dbStringProperty_find $blockage clock_slot_side]
    }
    if {$property eq "NULL"} continue
    set area [$blockage getBBox]
    utl::info FLW 946 [format "clock slot of %s opened at y %.3f to %.3f um" [$property getValue] \
        [expr {[$area yMin] / double($unit)}] [expr {[$area yMax] / double($unit)}]]
    odb::dbBlockage_destroy $blockage
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set places {}
foreach entry $drivers {
    lassign $entry driver macro box
    set width  [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set pin_x  [$box xMin]
    set pin_y  [$box yCenter]
    set west   [expr {[[$macro getBBox] xMin] - $channel}]
    set east   [[$macro getBBox] xMin]
    set south  [expr {[[$macro getBBox] yMin] - $halo}]
    set north  [expr {[[$macro getBBox] yMax] + $halo}]

    # Rank 0 is a free site, rank 1 one over movable cells
    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $south || [$row_box yMin] >= $north} continue
        set low  [expr {max([$row_box xMin], $west)}]
        set high [expr {min([$row_box xMax], $east)}]
        if {$high - $low < $width} continue
        set step [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x y
        set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        for {set x [expr {$origin_x + (($low - $origin_x + $step - 1) / $step) * $step}]} \
            {$x + $width <= $high} {incr x $step} {
            set rank 0
            foreach cell $cells {
                lassign $cell cell_west cell_east fixed
                if {$cell_west >= $x + $width || $cell_east <= $x} continue
                set rank [expr {$fixed ? 2 : 1}]
                if {$fixed} break
            }
            foreach area $hard_blockages {
                lassign $area area_x area_y area_x_max area_y_max
                if {$x < $area_x_max && $area_x < $x + $width && $y < $area_y_max && $area_y < $y + $height} {
                    set rank 2
                }
            }
            if {$rank == 2} continue
            set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
            set cost [expr {$distance + $rank * $movable_cost}]
            if {$best eq "" || [lindex $best 5] > $cost} {
                set best [list $rank $distance $x $y [$row getOrient] $cost]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 942 "no site for [$driver getName] in the pin channel of [$macro getName]"
    }

    lassign $best rank distance x y orient cost
    $driver setOrient $orient
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}] 1]
    dict set places [$driver getName] [list $x $y]
    utl::info FLW 943 [format "%s at (%.3f, %.3f) in the channel of %s, %.1f um from the pin%s" \
        [$driver getName] [expr {$x / double($unit)}] [expr {$y / double($unit)}] [$macro getName] \
        [expr {$distance / double($unit)}] [expr {$rank ? ", over movable cells" : ""}]]
}

detailed_placement

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set largest 0
dict for {name place} $places {
    lassign $place x y
    lassign [[$block findInst $name] getLocation] now_x now_y
    set move [expr {(abs($now_x - $x) + abs($now_y - $y)) / $site_width}]
    if {$move > $largest} { set largest $move }
}
utl::info FLW 944 "[dict size $places] macro clock drivers fixed in their pin channels, largest move $largest sites"

# ============================================================================
# Scan chain order
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scan_order.tcl

# ============================================================================
# Constraints with the tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it exists. The flow's mode is named
# func first, because the shift mode below comes later in the same session.
set ::clock_tree_built 1
set_mode func
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# The session holds the SS Liberty alone, so this repair is of setup, and of
# hold only where SS misses it. Hold at FF is repaired in a stage of its own.
repair_timing_helper

# ============================================================================
# Scan enable tree
# ============================================================================

# scan_en is free only in shift, so the repair above, in func, passes its
# tree by. One branch left 27 SE pins at 342 ps against the 320 ps limit at
# SS once routed. The tree gets one repair of slew and load in shift at SS,
# with a margin for the routed wires.
set_mode shift_slow
define_scene shift_slow -mode shift_slow -liberty $::env(LIB_FILES)
read_sdc -mode shift_slow $::env(PROJECT_ROOT)/constraints/shift.sdc
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# The stage writes the constraints of the current mode for the later stages.
set_mode func

detailed_placement
check_placement -verbose
