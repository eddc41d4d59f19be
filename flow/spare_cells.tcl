# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups for metal-only ECOs after global placement
# ----------------------------------------------------------------------------

# The chains are stitched first, so that no chain takes a spare flop.
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set groups $::env(SPARE_GROUPS)

# ============================================================================
# Mix of a group
# ============================================================================

# Kind, master, row within the group and the tie of each input. Every input
# rests at its non-controlling value, so that an ECO connects only the inputs
# that it uses: a NAND2 with one input taken is an inverter, an AOI21 with B
# left tied is a NAND2. The kit has no MUX2, so AO22 with the group's second
# inverter on the select serves as one.
#
# The flops' clock pins are tied low rather than hung on a clock net. They
# then add no sink to any tree, and their dont_touch cannot stop the tree
# builder. An ECO that uses one connects its clock pin to the nearest leaf
# net of its domain.
set mix {
    sdfh  SDFHx1_ASAP7_75t_R  0 {CLK low D low SE low SI low}
    nand2 NAND2x1_ASAP7_75t_R 0 {A high B high}
    nand2 NAND2x1_ASAP7_75t_R 0 {A high B high}
    nor2  NOR2x1_ASAP7_75t_R  0 {A low B low}
    nor2  NOR2x1_ASAP7_75t_R  0 {A low B low}
    inv   INVx1_ASAP7_75t_R   0 {A low}
    inv   INVx1_ASAP7_75t_R   0 {A low}
    tielo TIELOx1_ASAP7_75t_R 0 {}
    tiehi TIEHIx1_ASAP7_75t_R 1 {}
    buf   BUFx2_ASAP7_75t_R   1 {A low}
    xor2  XOR2x1_ASAP7_75t_R  1 {A low B low}
    aoi21 AOI21x1_ASAP7_75t_R 1 {A1 high A2 high B low}
    oai21 OAI21x1_ASAP7_75t_R 1 {A1 low A2 low B high}
    ao22  AO22x1_ASAP7_75t_R  1 {A1 high A2 high B1 low B2 low}
    sdfh  SDFHx1_ASAP7_75t_R  1 {CLK low D low SE low SI low}
}

set row_width {0 0}
foreach {kind name row ties} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 971 "no master $name for the spare cells"
    }
    lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}

# ============================================================================
# Spots from the placed density
# ============================================================================

# The core is cut in turn across its longer side into parts of equal cell
# area, one part a group, so that groups stand closer together where the
# logic is denser. A group's spot is the cell of its part nearest to the
# part's centroid, because a part that spans a macro can have its centroid
# on the macro.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend cells [list [$box xCenter] [$box yCenter] [expr {double([$master getWidth]) * [$master getHeight]}]]
}

proc split_core {cells box count} {
    if {$count == 1} {
        return [list $cells]
    }
    lassign $box x_low y_low x_high y_high
    set axis  [expr {($x_high - $x_low) >= ($y_high - $y_low) ? 0 : 1}]
    set cells [lsort -integer -index $axis $cells]
    set total 0.0
    foreach cell $cells { set total [expr {$total + [lindex $cell 2]}] }

    set first  [expr {$count / 2}]
    set target [expr {$total * $first / $count}]
    set sum    0.0
    set index  0
    foreach cell $cells {
        if {$sum >= $target} break
        set sum [expr {$sum + [lindex $cell 2]}]
        incr index
    }
    set cut [lindex $cells $index $axis]
    if {$axis == 0} {
        set low_box  [list $x_low $y_low $cut $y_high]
        set high_box [list $cut $y_low $x_high $y_high]
    } else {
        set low_box  [list $x_low $y_low $x_high $cut]
        set high_box [list $x_low $cut $x_high $y_high]
    }
    concat [split_core [lrange $cells 0 [expr {$index - 1}]] $low_box $first] \
           [split_core [lrange $cells $index end] $high_box [expr {$count - $first}]]
}

set spots {}
foreach part [split_core $cells [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $groups] {
    set area 0.0
    set x 0.0
    set y 0.0
    foreach cell $part {
        lassign $cell cell_x cell_y cell_area
        set area [expr {$area + $cell_area}]
        set x    [expr {$x + $cell_x * $cell_area}]
        set y    [expr {$y + $cell_y * $cell_area}]
    }
    set x [expr {$x / $area}]
    set y [expr {$y / $area}]
    set nearest [lindex $part 0]
    foreach cell $part {
        if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <
            abs([lindex $nearest 0] - $x) + abs([lindex $nearest 1] - $y)} {
            set nearest $cell
        }
    }
    lappend spots [list [lindex $nearest 0] [lindex $nearest 1] [llength $part]]
}

# Groups are numbered from west to east.
set spots [lsort -integer -index 0 $spots]

# ============================================================================
# Rows and obstacles
# ============================================================================

# The hook is sourced inside a procedure, so what the procedures below share
# lives in a namespace.
namespace eval spare_cells {
    variable rows {}
    variable obstacles {}
    variable named {}
    variable row_height 0
}

# Rows by their y, with their x extent and orientation
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    dict lappend spare_cells::rows $y [list $x [expr {$x + [$row getSiteCount] * $site}] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_cells::row_height $row_height

proc spare_cells::block_rows {box} {
    variable rows
    variable obstacles
    variable row_height
    dict for {y segments} $rows {
        if {$y < [lindex $box 3] && $y + $row_height > [lindex $box 1]} {
            dict lappend obstacles $y [list [lindex $box 0] [lindex $box 2]]
        }
    }
}

# Fixed cells (taps, macros, earlier groups) and hard blockages are obstacles
# on every row that they cross. The other cells are only globally placed and
# will make room.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    spare_cells::block_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    spare_cells::block_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The orientation of the row at y that holds x_low to x_high, or an empty
# string if none does or an obstacle is in the way.
proc spare_cells::free_row {y x_low x_high} {
    variable rows
    variable obstacles
    if {![dict exists $rows $y]} { return "" }
    set orient ""
    foreach segment [dict get $rows $y] {
        lassign $segment start end row_orient
        if {$start <= $x_low && $x_high <= $end} { set orient $row_orient }
    }
    if {$orient eq "" || ![dict exists $obstacles $y]} { return $orient }
    foreach obstacle [dict get $obstacles $y] {
        if {[lindex $obstacle 0] < $x_high && $x_low < [lindex $obstacle 1]} { return "" }
    }
    return $orient
}

# ============================================================================
# Region names
# ============================================================================

# A group takes the name of the unit that owns most of the 40 named cells
# nearest to it, the instance name of the unit without u_ and underscores
# (packer, encoder2, axiwriter, regring). In the deep-history part every
# unit lies below u_core, which is left out of the name.
foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub {^u_core\.} $name {} name
    if {![regexp {^u_([a-z0-9_]+?)\.} $name -> unit_name]} continue
    set box [$inst getBBox]
    lappend spare_cells::named [list [$box xCenter] [$box yCenter] [string map {_ {}} $unit_name]]
}

proc spare_cells::region_of {x y} {
    variable named
    set distances {}
    foreach cell $named {
        lassign $cell cell_x cell_y region
        lappend distances [list [expr {abs($cell_x - $x) + abs($cell_y - $y)}] $region]
    }
    set votes {}
    foreach entry [lrange [lsort -integer -index 0 $distances] 0 39] {
        dict incr votes [lindex $entry 1]
    }
    set best ""
    dict for {region count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} { set best $region }
    }
    return $best
}

# ============================================================================
# Placement
# ============================================================================

# Each group takes two neighbouring rows, both left-aligned at one site,
# at the nearest free place to its spot within 20 um. Its cells are FIRM,
# which the DEF writes as FIXED, and untouchable, so that no later
# placement or repair moves, resizes or removes them.
set reach       [expr {round(20.0 * $unit)}]
set wide        [tcl::mathfunc::max {*}$row_width]
set core_west   [$core xMin]
set table       {}
set spare_count 0

foreach spot $spots {
    lassign $spot spot_x spot_y part_cells
    set group [format %02d [llength $table]]

    set x_start [expr {$spot_x - $wide / 2}]
    set candidates {}
    dict for {y segments} $spare_cells::rows {
        set dy [expr {abs($y + $row_height - $spot_y)}]
        if {$dy > $reach} continue
        for {set dx 0} {$dx <= $reach - $dy} {incr dx [expr {4 * $site_width}]} {
            foreach x [list [expr {$x_start - $dx}] [expr {$x_start + $dx}]] {
                set x [expr {$core_west + (($x - $core_west) / $site_width) * $site_width}]
                lappend candidates [list [expr {$dx + $dy}] $y $x]
            }
        }
    }

    set found ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost y x
        set lower [spare_cells::free_row $y $x [expr {$x + [lindex $row_width 0]}]]
        set upper [spare_cells::free_row [expr {$y + $row_height}] $x [expr {$x + [lindex $row_width 1]}]]
        if {$lower ne "" && $upper ne ""} {
            set found [list $x $y $lower $upper]
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 972 "no free rows within 20 um of the spot of spare group $group"
    }
    lassign $found x y lower upper
    set region [spare_cells::region_of [expr {$x + $wide / 2}] [expr {$y + $row_height}]]

    # Ties
    set prefix "spare_${region}_${group}"
    set nets [dict create low [odb::dbNet_create $block ${prefix}_low] high [odb::dbNet_create $block ${prefix}_high]]

    # Cells
    set next   [list $x $x]
    set number {}
    foreach {kind name row ties} $mix {
        set master [$db findMaster $name]
        dict incr number $kind
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[dict get $number $kind]]
        $inst setOrient [expr {$row == 0 ? $lower : $upper}]
        $inst setLocation [lindex $next $row] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus FIRM
        lset next $row [expr {[lindex $next $row] + [$master getWidth]}]

        switch $kind {
            tielo { [$inst findITerm L] connect [dict get $nets low] }
            tiehi { [$inst findITerm H] connect [dict get $nets high] }
        }
        foreach {pin level} $ties {
            [$inst findITerm $pin] connect [dict get $nets $level]
        }
        $inst setDoNotTouch 1
        incr spare_count
    }
    dict for {level net} $nets { $net setDoNotTouch 1 }

    spare_cells::block_rows [list $x $y [expr {$x + [lindex $row_width 0]}] [expr {$y + $row_height}]]
    spare_cells::block_rows [list $x [expr {$y + $row_height}] [expr {$x + [lindex $row_width 1]}] [expr {$y + 2 * $row_height}]]

    lappend table [list $group $region [expr {$x / double($unit)}] [expr {$y / double($unit)}] \
                       [expr {abs($x + $wide / 2 - $spot_x) + abs($y + $row_height - $spot_y)}] $part_cells]
    utl::info FLW 973 [format "spare group %s (%s) at (%.3f, %.3f) um, %.2f um from its spot, %d cells served" \
                           $group $region [expr {$x / double($unit)}] [expr {$y / double($unit)}] \
                           [expr {[lindex $table end 4] / double($unit)}] $part_cells]
}

global_connect
utl::info FLW 974 "$spare_count spare cells in $groups groups"

# ============================================================================
# Table for the integration notes
# ============================================================================

set file [open $::env(REPORTS_DIR)/3_spare_cells.rst w]
set rule "===== ============ ========== ========== ============"
puts $file $rule
puts $file [format "%-5s %-12s %-10s %-10s %s" Group Region "x (µm)" "y (µm)" "Cells served"]
puts $file $rule
foreach entry $table {
    lassign $entry group region x y offset part_cells
    puts $file [format "%-5s %-12s %-10.3f %-10.3f %d" $group $region $x $y $part_cells]
}
puts $file $rule
close $file
