# ----------------------------------------------------------------------------
# clock_slots.tcl
# Hard blockages over the pin channels' clock slots
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# The macro placement leaves four rows in each pin channel beside the
# macro's clock pins. Each slot is covered by a hard blockage until the
# clock tree stage places the macro's clock gates there (post_cts.tcl), so
# that the placer puts no cell into it. The blockage stops short of the tap
# cells that end the rows, because a fixed cell under a hard blockage fails
# the placement check.
set channel [expr {round(5.04 * $unit)}]

set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        dict lappend fixed_cells [[$inst getBBox] yMin] [$inst getBBox]
    }
}

set slots 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set west [expr {[$box xMin] - $channel}]

    set slot_west ""
    set slot_east ""
    set slot_low  ""
    set slot_high ""
    set cut_west  ""
    set cut_east  ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $west || [$row_box xMin] >= [$box xMin]} continue
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        set low  [expr {max([$row_box xMin], $west)}]
        set high [$row_box xMax]
        set cells {}
        if {[dict exists $fixed_cells [$row_box yMin]]} {
            foreach cell [dict get $fixed_cells [$row_box yMin]] {
                lappend cells [list [$cell xMin] [$cell xMax]]
            }
        }
        set inside {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell cell_west cell_east
            if {$cell_east <= $low || $cell_west >= $high} continue
            if {$cell_west <= $low} {
                set low $cell_east
            } elseif {$cell_east >= $high} {
                set high $cell_west
            } else {
                lappend inside $cell
            }
        }

        # A tap inside the span: the slot keeps the wider side for the gates,
        # and the other side is blocked on its own, so that the channel stays
        # free of cells.
        foreach cell $inside {
            lassign $cell cell_west cell_east
            if {$cell_east <= $low || $cell_west >= $high} continue
            if {$cell_west - $low >= $high - $cell_east} {
                set cut_west [expr {$cut_west eq "" ? $cell_east : max($cut_west, $cell_east)}]
                set cut_east [expr {$cut_east eq "" ? $high : min($cut_east, $high)}]
                set high $cell_west
            } else {
                set cut_west [expr {$cut_west eq "" ? $low : max($cut_west, $low)}]
                set cut_east [expr {$cut_east eq "" ? $cell_west : min($cut_east, $cell_west)}]
                set low $cell_east
            }
        }
        set slot_west [expr {$slot_west eq "" ? $low : max($slot_west, $low)}]
        set slot_east [expr {$slot_east eq "" ? $high : min($slot_east, $high)}]
        set slot_low  [expr {$slot_low eq "" ? [$row_box yMin] : min($slot_low, [$row_box yMin])}]
        set slot_high [expr {$slot_high eq "" ? [$row_box yMax] : max($slot_high, [$row_box yMax])}]
    }
    if {$slot_west eq "" || $slot_east <= $slot_west} {
        utl::error FLW 904 "no clock slot rows in the pin channel of [$inst getName]"
    }

    set slot [odb::dbBlockage_create $block $slot_west $slot_low $slot_east $slot_high]
    odb::dbStringProperty_create $slot clock_slot [$inst getName]
    incr slots
    if {$cut_west ne "" && $cut_east > $cut_west} {
        set side [odb::dbBlockage_create $block $cut_west $slot_low $cut_east $slot_high]
        odb::dbStringProperty_create $side clock_slot_side [$inst getName]
        utl::info FLW 909 [format "channel of %s beside the taps in its slot blocked at x %.3f to %.3f um" \
            [$inst getName] [expr {$cut_west / double($unit)}] [expr {$cut_east / double($unit)}]]
    }
    utl::info FLW 905 [format "clock slot of %s blocked at x %.3f to %.3f, y %.3f to %.3f um" [$inst getName] \
        [expr {$slot_west / double($unit)}] [expr {$slot_east / double($unit)}] \
        [expr {$slot_low / double($unit)}] [expr {$slot_high / double($unit)}]]
}
utl::info FLW 906 "$slots clock slots blocked"
