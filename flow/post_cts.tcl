# ----------------------------------------------------------------------------
# post_cts.tcl
# Macro clocks, propagated constraints and timing repair after the tree
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_paths.tcl

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro clock pin gets a tree buffer of its own just west of its pin
# channel, fed from the net above the nearest leaf buffer of the tree that
# the pin was taken from. Hung on the leaf itself, the long wire to the
# macro's west edge clocked the macros about 60 ps after the registers.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set channel [expr {round(5.04 * [$block getDbUnitsPerMicron])}]

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set property [odb::dbStringProperty_find $inst "clock_$pin"]
        if {$property eq "NULL"} continue

        set root [$block findNet [$property getValue]]
        set box  [$iterm getBBox]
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
        odb::dbProperty_destroy $property

        if {$best eq ""} {
            $iterm connect $root
            continue
        }

        set name   "macro_clock_[$inst getId]_$pin"
        set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
        set net    [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net

        set macro_box [$inst getBBox]
        $buffer setLocation [expr {[$macro_box xMin] - $channel - [$clock_buffer getWidth]}] [$box yCenter]
        $buffer setPlacementStatus PLACED
        utl::info FLW 941 "[$inst getName]/$pin on $name below [$best getName]"
    }
}

detailed_placement

# ============================================================================
# Scan chain order
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scan_order.tcl

# ============================================================================
# Constraints with the tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it exists. The flow's mode, with its
# slow and fast scenes, is named func first, because the shift modes below
# come later in the same session.
set ::clock_tree_built 1
set_mode func
source $::env(LAYOUT_SDC)

# ============================================================================
# Hold margins by class
# ============================================================================

# repair_timing takes one hold margin, HOLD_SLACK_MARGIN, which serves the
# flops. A class that needs more gets the difference as extra hold
# uncertainty on the clock pins of its ends. These settings stay in the
# flow's constraints and never reach sign-off or the hand-off views.
proc raise_hold_margin {clock_pins margin} {
    upvar hold_uncertainty hold_uncertainty
    set extra [expr {$margin - $::env(HOLD_SLACK_MARGIN)}]
    if {[llength $clock_pins] == 0} {
        utl::error FLW 961 "no clock pin for a hold margin of $margin ps"
    }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $clock_pins
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
            lappend macro_clock_pins [get_pins [$iterm getName]]
        }
    }
}
raise_hold_margin $macro_clock_pins $::env(HOLD_MARGIN_MACRO)

estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_timing_helper

# ============================================================================
# Shift mode repair
# ============================================================================

# The flow times func mode, where the scan inputs are held low, so the paths
# from scan_in to the chain heads were never padded and missed hold in shift
# by up to 56 ps at sign-off. Hold is repaired once more in the shift mode.
# Each shift mode is made current before its constraints are read, because
# the port budgets find their reference registers in the current mode.

# The scan port buffers are untouchable so that the func repair keeps them,
# and are freed for this repair alone, which pads the nets behind them.
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} { lappend port_buffers [$iterm getInst] }
    }
}
foreach buffer $port_buffers { $buffer setDoNotTouch 0 }

# scan_en is held by case analysis in every mode, so no repair looked at its
# tree, and one branch left 27 SE pins at 342 ps against the 320 ps limit at
# SS once routed. The port is freed for one repair of slew and load at SS,
# with a margin for the routed wires.
set_mode shift_slow
define_scene shift_slow -mode shift_slow -liberty $::env(SLOW_LIB_FILES)
read_sdc -mode shift_slow $::env(PROJECT_ROOT)/constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 1 [get_ports scan_en]

# A mode with several scenes is repaired at its first, so hold at FF gets a
# mode of its own.
set_mode shift_fast
define_scene shift_fast -mode shift_fast -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift_fast $::env(PROJECT_ROOT)/constraints/shift.sdc

# The chain heads take their margin here, the only mode in which scan_in is
# not held: the first flop of each chain, behind its port buffer.
set chain_heads [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only]
set chain_head_clock_pins [get_pins -of_objects [get_cells -of_objects $chain_heads] -filter "name == CLK"]
if {[llength $chain_head_clock_pins] != [llength [get_ports {scan_in[*]}]]} {
    utl::error FLW 962 "[llength $chain_head_clock_pins] chain heads found for [llength [get_ports {scan_in[*]}]] chains"
}
raise_hold_margin $chain_head_clock_pins $::env(HOLD_MARGIN_CHAIN_HEAD)
raise_hold_margin $macro_clock_pins $::env(HOLD_MARGIN_MACRO)

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

foreach buffer $port_buffers { $buffer setDoNotTouch 1 }

# The stage writes the constraints of the current mode for the later stages.
set_mode func

detailed_placement
check_placement -verbose
