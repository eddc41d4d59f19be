# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from the M1 rails to the M9 mesh
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
set strap_width   0.120
set strap_spacing 0.072
set strap_pitch   5.40
set strap_offset  0.300
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# Clock slots
# A pin channel's clock slot between two macros holds rows of 2.86 um, which
# the M5 straps 5.4 um apart cross only now and then. A slot that no pair of
# them crosses gets one pair of its own, centred on its rows, so that the
# rails of the macro's clock gates reach the grid. A slot whose rows run on
# west of its channel is fed along those rows.
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($unit)}]
set pair   [expr {2 * $strap_width + $strap_spacing}]
set slot_straps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set west [expr {[$box xMin] / double($unit) - 5.04}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set low  [expr {[$row_box xMin] / double($unit)}]
        set high [expr {[$row_box xMax] / double($unit)}]
        if {$low < $west - 1e-3 || $high > [$box xMin] / double($unit)} continue
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        set first [expr {int(ceil(($low - $core_x - $strap_offset) / $strap_pitch))}]
        set crossed [expr {$core_x + $strap_offset + $first * $strap_pitch + $pair <= $high}]
        set offset [format %.3f [expr {($low + $high - $pair) / 2 - $core_x}]]
        if {!$crossed && ![info exists slot_offsets($offset)]} {
            set slot_offsets($offset) 1
            add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
                -pitch $strap_pitch -offset $offset -number_of_straps 1
            incr slot_straps
            utl::info FLW 907 [format "M5 strap pair at x %.3f um for the clock slots of %s" \
                [expr {$core_x + $offset}] [$inst getName]]
        }
        break
    }
}
utl::info FLW 908 "$slot_straps clock slots given a strap pair of their own"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513

# At a 21.6 um pitch the four capture ring macros, 7.5 mW each at the
# workload, drew their supply through up to 18 um of M7 and 10 um of M6 from
# the nearest M8 crossing, and the drop reached 3.9%. M7, M8 and M9 run at
# half that pitch, so an M8 strap crosses the top of the north macro row.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 4.000

# The via arrays between M6 and M7 and between M8 and M9 need a wider cut
# pitch than the default, or they break the V6 spacing rule and the GDS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The macros' supply pins are M4 bars across their full width. Denser M5
# straps over each macro join every bar and meet the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram_256x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.080
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
