# ----------------------------------------------------------------------------
# cts_hold.tcl
# Hold repair at FF after the clock tree
# ----------------------------------------------------------------------------

# The session holds the FF Liberty alone, so the XOR2 and XNOR2 groups that
# only the FF files have are timed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ============================================================================
# Hold margins by class
# ============================================================================

# repair_timing takes one hold margin, HOLD_SLACK_MARGIN, which serves the
# flops. A class that needs more gets the difference as extra hold
# uncertainty on the clock pins of its ends. These settings stay in this
# session and never reach sign-off or the hand-off views.
proc raise_hold_margin {clock_pins margin} {
    if {[llength $clock_pins] == 0} {
        utl::error FLW 961 "no clock pin for a hold margin of $margin ps"
    }
    set extra [expr {$margin - $::env(HOLD_SLACK_MARGIN)}]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] $clock_pins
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

# ============================================================================
# Functional mode
# ============================================================================

set ::clock_tree_built 1
set_mode func
source $::env(LAYOUT_SDC)
raise_hold_margin $macro_clock_pins $::env(HOLD_MARGIN_MACRO)

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# ============================================================================
# Shift mode
# ============================================================================

# Func mode holds the scan inputs and scan_en low, so the paths from scan_in
# to the chain heads were never padded there and missed hold in shift by up
# to 56 ps at sign-off. The scan_en tree is timed in shift alone as well.
# Hold is repaired once more in shift mode, which is made
# current and given its wires before its constraints are read, because the
# port budgets find their reference registers in the current mode. Read
# ahead of the wires, the budgets came out up to 10 ps easier at the ports
# than on the extracted layout, and the ECO stage added 59 buffers, not 27.

# The scan port buffers are untouchable so that the other repairs keep
# them, and are freed for this repair alone, which pads the nets behind them.
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} { lappend port_buffers [$iterm getInst] }
    }
}
foreach buffer $port_buffers { $buffer setDoNotTouch 0 }

set_mode shift_fast
define_scene shift_fast -mode shift_fast -liberty $::env(LIB_FILES)
estimate_parasitics -placement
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

# ============================================================================
# Placement
# ============================================================================

detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_2_hold.odb
