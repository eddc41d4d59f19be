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
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are tied low by the system outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/common.sdc
