# ----------------------------------------------------------------------------
# macro_place.tcl
# Macro placement and pin-side keep-outs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_west  [expr {[$core xMin] / double($unit)}]
set core_south [expr {[$core yMin] / double($unit)}]
set core_north [expr {[$core yMax] / double($unit)}]

# The bands are given for a core 158 um wide and scale with the real one.
set scale [expr {([$core xMax] - [$core xMin]) / double($unit) / 158.0}]

# Every macro has its pins on its west edge, and a ring with its channel
# takes 13.4 um.
set channel 5.04

# ============================================================================
# Macros by query
# ============================================================================

# The base part has one capture bank a channel and the deep-history part
# two. Bank names hold the channel's ring, capture_ring_N.
set capture_banks {}
set fifo_banks    {}
set index_tables  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        lappend index_tables $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        if {[string match *capture* [$inst getName]]} {
            lappend capture_banks $inst
        } else {
            lappend fifo_banks $inst
        }
    }
}

if {[llength $capture_banks] ni {4 8} || [llength $fifo_banks] != 4 || [llength $index_tables] != 1} {
    utl::error FLW 901 "expected 4 or 8 capture banks, 4 FIFO banks and 1 index table, found\
        [llength $capture_banks], [llength $fifo_banks] and [llength $index_tables]"
}

proc by_name {insts} {
    set names {}
    foreach inst $insts {
        dict set names [$inst getName] $inst
    }
    lmap name [lsort -dictionary [dict keys $names]] { dict get $names $name }
}

# Lower left on a 0.432 um step in x, which holds both the site and the M5
# tracks over the pins, and on the M4 pitch in y, which keeps the M4 pins on
# their tracks.
proc place_unrotated {inst x y} {
    set x [expr {floor($x / 0.432 + 0.5) * 0.432}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

proc width_of {inst} {
    expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

# ============================================================================
# Capture rings
# ============================================================================

# Banks by channel. The second bank of a channel, which holds ring
# addresses 128 to 255, sits in generate block g_bank_1 and stands east of
# the first.
set channels {}
foreach inst [by_name $capture_banks] {
    if {![regexp {capture_ring_([0-9]+)} [$inst getName] -> number]} {
        utl::error FLW 914 "[$inst getName] names no capture ring"
    }
    set bank 0
    regexp {g_bank_([0-9]+)} [$inst getName] -> bank
    dict lappend channels $number [list $bank $inst]
}
dict for {number banks} $channels {
    dict set channels $number [lmap bank [lsort -integer -index 0 $banks] { lindex $bank 1 }]
}
if {[lsort -integer [dict keys $channels]] ne {0 1 2 3}} {
    utl::error FLW 915 "capture banks of channels [lsort -integer [dict keys $channels]], not 0 to 3"
}

# Arrangement A is one row flush with the north edge from x 16, channel 0
# west, as in the base part. Arrangement B puts channels 0 and 1 in that row
# and channels 2 and 3 in a row flush with the south edge below them, with
# the encoders between the rows. Each channel's banks stand side by side.
set arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "A"}]
switch $arrangement {
    A       { set rows {north {0 1 2 3}} }
    B       { set rows {north {0 1} south {2 3}} }
    default { utl::error FLW 916 "MACRO_ARRANGEMENT must be A or B, not $arrangement" }
}
utl::info FLW 917 "capture banks in arrangement $arrangement, [llength $capture_banks] banks"

set row_east 0.0
dict for {edge numbers} $rows {
    set x [expr {$core_west + 16.0 * $scale + $channel}]
    foreach number $numbers {
        foreach inst [dict get $channels $number] {
            if {$edge eq "north"} {
                place_unrotated $inst $x [expr {$core_north - [height_of $inst]}]
            } else {
                place_unrotated $inst $x $core_south
            }
            set x [expr {$x + [width_of $inst] + $channel}]
        }
    }
    if {$edge eq "north"} { set row_east $x }
}

# ============================================================================
# Index table
# ============================================================================

# Flush with the south edge, centred near x 95 in the packer band.
set inst [lindex $index_tables 0]
place_unrotated $inst [expr {$core_west + 95.0 * $scale - [width_of $inst] / 2}] $core_south

# ============================================================================
# Spill FIFO
# ============================================================================

# Two columns, each with one bank flush north and one flush south, banks 0
# and 1 in the west column. The AXI writer keeps a band of 12.16 um east of
# them, as in the base part, where the columns stand at x 115 of the 158 um
# frame. In a wider core, a wider band drew the FIFO's write data inverters
# east of the macros, so that their wires crossed each macro twice on M6 and
# overflowed there. A north capture row that reaches further east pushes the
# columns east of it, with the west column's channel after the row's last
# bank.
set core_east  [expr {[$core xMax] / double($unit)}]
set banks [by_name $fifo_banks]
set axi_band 12.16
set x [expr {max($core_east - $axi_band - 2 * [width_of [lindex $banks 0]] - $channel, $row_east)}]
foreach {north south} $banks {
    place_unrotated $north $x [expr {$core_north - [height_of $north]}]
    place_unrotated $south $x $core_south
    set x [expr {$x + [width_of $north] + $channel}]
}

# ============================================================================
# Pin channels
# ============================================================================

# The channel on the west side of every macro is kept free of cells for the
# 130 to 200 pin wires. The rows are cut at the channel's west edge, so the
# tap cells end them there, and a hard placement blockage marks the channel.
# Hold buffers for the macro inputs land just west of it.
proc cut_rows_at {block x0 y0 x1 y1} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue

        set site    [$row getSite]
        set step    [$site getWidth]
        set name    [$row getName]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set row_end [$box xMax]
        odb::dbRow_destroy $row

        set west_sites [expr {($x0 - $origin_x) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL \
                $west_sites $spacing
        }
        set east_x [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_end - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL \
                $east_sites $spacing
        }
    }
}

# Clock slots
# Each channel keeps four rows at the macro's clock pins for the gates that
# drive them. The tap hook covers them with a hard blockage through
# placement, and the clock tree stage removes it for the gates. Without the
# slots a north macro's gate stood at the open end of its channel, about
# 34 um from the pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slot_rows  4

proc clock_slot {inst row_height slot_rows} {
    set box   [$inst getBBox]
    set south [[[$inst getBlock] getCoreArea] yMin]
    set pins  {}
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
            lappend pins [[$iterm getBBox] yCenter]
        }
    }
    if {![llength $pins]} {
        utl::error FLW 902 "[$inst getName] has no clock pin"
    }
    set centre [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
    set low  [expr {$south + (($centre - $south) / $row_height - $slot_rows / 2) * $row_height}]
    while {$low < [$box yMin]} { incr low $row_height }
    while {$low + $slot_rows * $row_height > [$box yMax]} { incr low -$row_height }
    list $low [expr {$low + $slot_rows * $row_height}]
}

foreach inst [concat $capture_banks $fifo_banks $index_tables] {
    set box  [$inst getBBox]
    set west [expr {[$box xMin] - round($channel * $unit)}]
    lassign [clock_slot $inst $row_height $slot_rows] slot_low slot_high
    if {$slot_low > [$box yMin]} {
        cut_rows_at $block $west [$box yMin] [$box xMin] $slot_low
        odb::dbBlockage_create $block $west [$box yMin] [$box xMin] $slot_low
    }
    if {$slot_high < [$box yMax]} {
        cut_rows_at $block $west $slot_high [$box xMin] [$box yMax]
        odb::dbBlockage_create $block $west $slot_high [$box xMin] [$box yMax]
    }
    utl::info FLW 903 [format "clock slot of %s at y %.3f to %.3f um" [$inst getName] \
        [expr {$slot_low / double($unit)}] [expr {$slot_high / double($unit)}]]
}
