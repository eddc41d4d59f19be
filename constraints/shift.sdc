# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

set sdc_mode shift

# ============================================================================
# Mode
# ============================================================================

# Shift holds scan_mode high, so every tree runs on scan_clk. scan_en is high
# through every shift but stays free here, so that its tree is timed against
# scan_clk with the budget in common.sdc.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

# ============================================================================
# OCC fast gates
# ============================================================================

# The fast gate of each OCC is shut in shift, because scan_en is high, and
# would otherwise pass its fast clock onto the tree beside scan_clk. Its
# output is held low instead of scan_en, so that the path from scan_en to the
# gate's enable stays timed. The deep-history part holds the OCCs below
# u_core, hence the leading wildcards.
set_case_analysis 0 [get_pins {*u_occ_trc.u_fast_gate.u_icg/GCLK *u_occ_noc.u_fast_gate.u_icg/GCLK}]

# scan_en changes the fast gate's enable only when a pulse train outlives its
# capture window, and must then shut the gate before the scan_clk gate passes
# E3. The gate's latch takes the enable in the fast clock's low phase, so the
# bound from the launching edge (E2) is one scan_clk period less one period
# of the fast clock. scan_en is asynchronous to the fast clocks, so its hold
# check there is dropped with the scan_clk crossings in common.sdc.
set_max_delay [expr {10000 - $trc_period}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_pins *u_occ_trc.u_fast_gate.u_icg/ENA]
set_max_delay [expr {10000 - $noc_period}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_pins *u_occ_noc.u_fast_gate.u_icg/ENA]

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
