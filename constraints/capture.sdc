# ----------------------------------------------------------------------------
# capture.sdc
# Launch-off-capture mode constraints
# ----------------------------------------------------------------------------

set sdc_mode capture

# ============================================================================
# Mode
# ============================================================================

# Capture holds scan_mode high and scan_en low: each OCC passes its gated fast
# pulses and the ring mux passes scan_clk.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the scan inputs low between shifts.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/common.sdc

# ============================================================================
# Capture crossings
# ============================================================================

# trc and noc
# OCC B starts only after OCC A has finished its pulses, so a register
# launched by one fast clock is never captured at speed by the other. These
# paths are bounded as the asynchronous crossings they are in functional
# mode, and their hold checks are dropped.
set_max_delay $trc_period -ignore_clock_latency -from [get_clocks clk_trc] -to [get_clocks clk_noc]
set_max_delay $trc_period -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_trc]
set_false_path -hold -from [get_clocks clk_trc] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_trc]
