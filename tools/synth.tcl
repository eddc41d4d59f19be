# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of either part to ASAP7 cells
# ----------------------------------------------------------------------------

lassign $argv netlist sdc stages
set sources [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only. LVT first, since the first file sets the units. gatesyn
# mixes the flavours that it reads and takes RVT wherever slack allows, 96%
# of the cells in run 016. SLVT is left to the layout, which keeps it to the
# clock path and repair.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from
# the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

# ============================================================================
# Design
# ============================================================================

# Registers keep their RTL names and are neither merged nor dropped, so that
# equivalence and the scan swap see every one of them.
set_register_policy keep
set_keep_registers

# TOP names the part, scafell_tce or scafell_tce_h256
set top scafell_tce
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
    set top $::env(TOP)
}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $stages

# ============================================================================
# Results
# ============================================================================

write_verilog -flat $netlist
report_results
report_cell_usage
report_wns
report_tns
