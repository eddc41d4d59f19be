# ----------------------------------------------------------------------------
# pins.tcl
# Port placement by edge and interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die xMax] / double($unit)}]
set die_height [expr {[$die yMax] / double($unit)}]
set core_south [expr {[$core yMin] / double($unit)}]
set core_north [expr {[$core yMax] / double($unit)}]

# Positions along the south edge follow the floorplan bands, which are given
# for a core 158 um wide.
set scale [expr {([$core xMax] - [$core xMin]) / double($unit) / 158.0}]
set core_west [expr {[$core xMin] / double($unit)}]

# Spreads the ports evenly between two points of one edge, in list order,
# taking the layers in turn.
proc place_row {ports layers x0 y0 x1 y1} {
    set count [llength $ports]
    set step  [expr {1.0 / $count}]
    set index 0
    foreach port $ports {
        set share [expr {($index + 0.5) * $step}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc bits {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ============================================================================
# West: trace port
# ============================================================================

# Channel 0 at the north end, each channel's valid ahead of its data.
set west {}
for {set channel 0} {$channel < 4} {incr channel} {
    lappend west "trc_valid\[$channel\]"
    lappend west {*}[bits trc_data [expr {64 * $channel + 63}] [expr {64 * $channel}]]
}
lappend west trc_trigger

place_row $west {M4} 0 $core_north 0 $core_south

# ============================================================================
# East: AXI write port
# ============================================================================

# AW, W and B from north to south, on M4 and M6 in turn.
set east [list axi_awvalid axi_awready]
lappend east {*}[bits axi_awaddr 39 0] {*}[bits axi_awlen 7 0] {*}[bits axi_awsize 2 0]
lappend east {*}[bits axi_awburst 1 0] {*}[bits axi_awid 3 0] {*}[bits axi_awcache 3 0]
lappend east {*}[bits axi_awprot 2 0]
lappend east axi_wvalid axi_wready
lappend east {*}[bits axi_wdata 255 0] {*}[bits axi_wstrb 31 0] axi_wlast
lappend east axi_bvalid axi_bready {*}[bits axi_bresp 1 0] {*}[bits axi_bid 3 0]

place_row $east {M4 M6} $die_width $core_north $die_width $core_south

# ============================================================================
# South: clocks, resets, ring and test
# ============================================================================

# clk_trc sits by OCC A at x 60, or where TRC_CLOCK_PIN_X puts it, and
# clk_noc by OCC B at x 148. Between them come the trc reset and test
# controls, the trc chains' pins, the noc chains' pins, the ring with its
# chain, and the noc reset.
set trc_band_x  [expr {[info exists ::env(TRC_CLOCK_PIN_X)] ? $::env(TRC_CLOCK_PIN_X) : 60.0}]
set trc_clock_x [expr {$core_west + $trc_band_x * $scale}]
set noc_clock_x [expr {$core_west + 148.0 * $scale}]

place_pin -pin_name clk_trc -layer M5 -location [list $trc_clock_x 0] -force_to_die_boundary
place_pin -pin_name clk_noc -layer M5 -location [list $noc_clock_x 0] -force_to_die_boundary

set south [list rst_trc_n scan_clk scan_mode scan_en]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south clk_ring rst_ring_n ring_in_valid {*}[bits ring_in_data 7 0]
lappend south ring_out_valid {*}[bits ring_out_data 7 0]
lappend south {scan_in[15]} {scan_out[15]} rst_noc_n

place_row $south {M5} [expr {$trc_clock_x + 1.0}] 0 [expr {$noc_clock_x - 1.0}] 0
