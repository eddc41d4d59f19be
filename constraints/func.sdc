# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

set sdc_mode func

# ============================================================================
# Mode
# ============================================================================

# Both test controls are low in functional mode, so each OCC passes its fast
# clock and the ring mux passes clk_ring.
#
# The layout flow sets LAYOUT_FREE_SCAN_MODE and leaves scan_mode free. Held
# low, it holds the enable of each OCC's fast clock gate at 1, and the timer
# of the flow then passes no edge through the gate and leaves every register
# untimed. Sign-off times such gates and reads the mode as written.
if {![info exists ::env(LAYOUT_FREE_SCAN_MODE)]} {
    set_case_analysis 0 [get_ports scan_mode]
}
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are tied low by the system outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/common.sdc
