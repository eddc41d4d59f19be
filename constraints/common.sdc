# ----------------------------------------------------------------------------
# common.sdc
# Clocks, ports and crossings shared by all modes
# ----------------------------------------------------------------------------
#
# Sourced by func.sdc, shift.sdc and capture.sdc after they set sdc_mode and
# their case analysis. Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Speed grade
# ============================================================================

# GRADE selects the fast clocks' periods: 1000 for the 1.0 GHz part and 1100
# for the 1.1 GHz part, whose periods are rounded down. A Tcl variable of
# that name wins over the environment's, and the base grade is the default.
if {![info exists GRADE]} {
    set GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1000}]
}
set grade_periods [dict create \
    1000 {trc 1000 noc 1250} \
    1100 {trc 909  noc 1136}]
if {![dict exists $grade_periods $GRADE]} {
    error "common.sdc: no speed grade $GRADE"
}
set trc_period [dict get $grade_periods $GRADE trc]
set noc_period [dict get $grade_periods $GRADE noc]

# ============================================================================
# Clocks
# ============================================================================

# Every clock is defined in every mode. Outside its own trees each fast clock
# still runs the registers of its OCC, and scan_clk the OCCs' trigger
# registers, so none of them is left unclocked.
create_clock -name clk_trc  -period $trc_period [get_ports clk_trc]
create_clock -name clk_noc  -period $noc_period [get_ports clk_noc]
create_clock -name clk_ring -period 10000       [get_ports clk_ring]
create_clock -name scan_clk -period 10000       [get_ports scan_clk]

set_clock_uncertainty -setup 30  [get_clocks clk_trc]
set_clock_uncertainty -setup 38  [get_clocks clk_noc]
set_clock_uncertainty -setup 300 [get_clocks {clk_ring scan_clk}]
set hold_uncertainty 8
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# Typical-only macro views
# The two macros have no slow or fast view, so their delays carry a 10%
# derate at every corner instead of the 5% of the cells.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================================
# Drivers and loads
# ============================================================================

# Every input, clocks included, is driven like a BUFx4 output in the
# neighbouring block. Every output sees a register input beside the edge and
# about 30 um of M4, which is 8 fF.
#
# The hand-off timing views are written with TIMING_VIEW set and no driving
# cells, because the model would count the driver into every arc and the
# integrating block adds its own.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# ============================================================================
# Trace port (west, clk_trc)
# ============================================================================

set trace_inputs [get_ports {trc_valid[*] trc_data[*] trc_trigger}]

if {$sdc_mode ne "shift"} {
    set outside [at_mean_arrival clk_trc]
    set_input_delay {*}$outside -max 450 $trace_inputs
    set_input_delay {*}$outside -min 0   $trace_inputs
}

# ============================================================================
# AXI write port (east, clk_noc)
# ============================================================================

set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_bid[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                            axi_awburst[*] axi_awid[*] axi_awcache[*] axi_awprot[*]
                            axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]

if {$sdc_mode ne "shift"} {
    set outside [at_mean_arrival clk_noc]
    set_input_delay  {*}$outside -max 500 $axi_inputs
    set_input_delay  {*}$outside -min 0   $axi_inputs
    set_output_delay {*}$outside -max 560 $axi_outputs
    set_output_delay {*}$outside -min 0   $axi_outputs
}

# ============================================================================
# Register ring (south, clk_ring)
# ============================================================================

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# The ring tree runs on scan_clk whenever scan_mode is high, so in shift and
# capture the ring port keeps its budget against scan_clk.
if {$sdc_mode eq "func"} {
    set ring_clock clk_ring
} else {
    set ring_clock scan_clk
}

set outside [at_mean_arrival $ring_clock]
set_input_delay  {*}$outside -max 4000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs

# ============================================================================
# Scan port (south, scan_clk)
# ============================================================================

# The tester drives and samples the scan pins with the ring's 100 MHz
# budgets: 4.0 ns outside on inputs and 4.5 ns on outputs leave 5.7 ns and
# 5.2 ns inside after the 300 ps uncertainty. Outside shift the scan inputs
# and scan_en are held by case analysis in the mode files.
set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

set outside [at_mean_arrival scan_clk]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 $scan_inputs
    set_input_delay {*}$outside -min 0    $scan_inputs
}
set_output_delay {*}$outside -max 4500 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# Outside shift the chains end on registers of the fast clocks, and nothing
# samples scan_out until the next shift. Those paths are bounded to one
# clk_trc period beyond the output budget, in place of the crossing bounds
# below, which would leave them less than nothing.
if {$sdc_mode ne "shift"} {
    set_max_delay [expr {4500 + $trc_period}] -ignore_clock_latency -to $scan_outputs
}

# ============================================================================
# Resets
# ============================================================================

# Each reset pin starts from the clock of its own domain.
set reset_clocks [dict create \
    rst_trc_n  [expr {$sdc_mode eq "shift" ? "scan_clk" : "clk_trc"}] \
    rst_noc_n  [expr {$sdc_mode eq "shift" ? "scan_clk" : "clk_noc"}] \
    rst_ring_n $ring_clock]
dict for {port clock} $reset_clocks {
    set_input_delay 0 -clock $clock [get_ports $port]
}

# Each reset pin is bounded by one period of the clock that runs its domain
# in the mode. In shift the synchronizers are bypassed and every register
# runs on scan_clk, so all three bounds are 10 ns. A fast bound there would
# meet the 4.5 ns tester budget of the AXI valid outputs, which rst_noc_n
# clears through gates alone. In capture the trc and noc trees run on their
# fast pulses, so the fast bounds stay.
if {$sdc_mode eq "shift"} {
    set reset_bounds [dict create rst_trc_n 10000 rst_noc_n 10000 rst_ring_n 10000]
} else {
    set reset_bounds [dict create rst_trc_n $trc_period rst_noc_n $noc_period rst_ring_n 10000]
}

# Reset pins are asynchronous and pass through tce_reset_sync in their own
# domain, so each keeps the bound above and its hold check is dropped.
set_max_delay [dict get $reset_bounds rst_trc_n]  -ignore_clock_latency -from [get_ports rst_trc_n]
set_max_delay [dict get $reset_bounds rst_noc_n]  -ignore_clock_latency -from [get_ports rst_noc_n]
set_max_delay [dict get $reset_bounds rst_ring_n] -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_trc_n rst_noc_n rst_ring_n}]

# ============================================================================
# Crossings
# ============================================================================

if {$sdc_mode ne "capture"} {

    # trc and noc
    # Gray FIFO pointers and reset states pass through two-stage
    # synchronizers. The bits of one pointer must settle within one clk_trc
    # period of each other.
    set_max_delay $trc_period -ignore_clock_latency -from [get_clocks clk_trc] -to [get_clocks clk_noc]
    set_max_delay $trc_period -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_trc]
    set_false_path -hold -from [get_clocks clk_trc] -to [get_clocks clk_noc]
    set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_trc]
}

# ring and trc or noc
# Configuration and status move by toggle handshake with the data held
# stable, so the data only has to settle within one period of the faster
# clock before the synchronized toggle samples it.
set_max_delay $trc_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_trc]
set_max_delay $trc_period -ignore_clock_latency -from [get_clocks clk_trc]  -to [get_clocks clk_ring]
set_max_delay $noc_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_noc]
set_max_delay $noc_period -ignore_clock_latency -from [get_clocks clk_noc]  -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_trc clk_noc}]
set_false_path -hold -from [get_clocks {clk_trc clk_noc}] -to [get_clocks clk_ring]

# scan_clk and trc or noc
# The OCC trigger is taken on scan_clk and reaches each fast domain through a
# synchronizer. With scan_mode high the ring tree and, in shift, every tree
# run on scan_clk, so the ring handshakes and the OCCs' own registers cross
# here too. Same bounds as above.
set_max_delay $trc_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_trc]
set_max_delay $trc_period -ignore_clock_latency -from [get_clocks clk_trc]  -to [get_clocks scan_clk]
set_max_delay $noc_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_noc]
set_max_delay $noc_period -ignore_clock_latency -from [get_clocks clk_noc]  -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_trc clk_noc}]
set_false_path -hold -from [get_clocks {clk_trc clk_noc}] -to [get_clocks scan_clk]
