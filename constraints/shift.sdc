# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

set sdc_mode shift

# ============================================================================
# Mode
# ============================================================================

# Shift holds scan_mode and scan_en high, so every tree runs on scan_clk and
# every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# ============================================================================
# Functional ports in shift
# ============================================================================

# Every register runs on scan_clk here, so the trace and AXI ports still load
# and drive registers. They get the same tester budgets as the scan pins.
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000 [concat $trace_inputs $axi_inputs]
set_input_delay  {*}$outside -min 0    [concat $trace_inputs $axi_inputs]
set_output_delay {*}$outside -max 4500 $axi_outputs
set_output_delay {*}$outside -min 0    $axi_outputs
