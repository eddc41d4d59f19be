# ----------------------------------------------------------------------------
# write_views.tcl
# Abstract, netlist, parasitics and notes of the routed block
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]
set views $::env(VIEWS)

# ============================================================================
# Abstract
# ============================================================================

# Signals are routed over the whole core, so every layer in use is blocked
# outside the pins.
write_abstract_lef -bloat_occupied_layers $views/scafell_tce.lef

# ============================================================================
# Netlist
# ============================================================================

# Fill, decap and tap cells carry no logic and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $views/scafell_tce.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so the slow and the fast corner
# share one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
    write_spef $views/scafell_tce.$corner.spef
}

# ============================================================================
# Notes for integration
# ============================================================================

set readme [open $views/README.txt w]
puts -nonewline $readme {scafell_tce hand-off views
==========================

Scafell-TCE is a four-channel trace compression and DRAM spill engine in
ASAP7. These are the views of its routed layout that chip integration takes.
Times are in ps and capacitances in fF, as in the kit's Liberty files.

1 Files
-------

Every file is written from the routed database, and the layout is copied
from it. The files are listed in Table 1.

Table 1: views

============================ ======== ========= ==========================
File                         Corner   Mode      Contents
============================ ======== ========= ==========================
scafell_tce.gds              all      all       layout, top cell
                                                scafell_tce
scafell_tce.lef              all      all       abstract
scafell_tce.v                all      all       netlist without fill,
                                                decap and tap cells
scafell_tce.slow.spef        SS       all       parasitics
scafell_tce.fast.spef        FF       all       parasitics
scafell_tce.slow.lib         SS       func      timing view
scafell_tce.fast.lib         FF       func      timing view
scafell_tce.func.slow.sdc    SS       func      constraints
scafell_tce.func.fast.sdc    FF       func      constraints
scafell_tce.shift.slow.sdc   SS       shift     constraints
scafell_tce.shift.fast.sdc   FF       shift     constraints
scafell_tce.capture.slow.sdc SS       capture   constraints
scafell_tce.capture.fast.sdc FF       capture   constraints
============================ ======== ========= ==========================

The kit has one set of extraction rules, so both SPEF files hold the same
extraction. The two SRAM macros (fakeregfile_128x64 and fakeram_256x64) have
a typical view only, so the constraints derate their delays by 10% at both
corners, and every figure that rests on them is an estimate.

2 Constraints
-------------

Each SDC file holds the whole mode at one corner and sources no other file.
It is written in a session that holds that corner alone, and must be read
with the Liberty files and the SPEF of the same corner. Port budgets are
given against a reference register near the mean clock arrival of the
port's domain at that corner (-reference_pin), so they follow the block's
own insertion delay in the integrating timer, and the reference register
may differ between the two files of a mode. Every clock is propagated. The
inputs are driven by BUFx4_ASAP7_75t_L, named without its library.

3 Timing views
--------------

Both Liberty views time func mode, with scan_mode and scan_en low. They are
written without driving cells, because the model would count the driver into
every arc and the integrating block adds its own. Path exceptions given
with -through or -to are left out of the model, so an arc that such an
exception covers may be pessimistic.

Shift and capture are driven by the tester from the pins, with scan_clk,
scan_en and scan_mode at the block's pins and scan_clk at 100 MHz. The chip
level times these modes with their SDC files on the netlist and SPEF, not from
a Liberty view, because their case values move whole clock trees onto
scan_clk or the OCC pulses, which a model written for func mode cannot show.

4 Readback
----------

The views are read back in fresh sessions before they are handed off. For
every mode and corner, OpenSTA reads the netlist, the kit's and the macros'
Liberty files of that corner, its SPEF and its SDC file, and any warning,
unmatched object or unconstrained endpoint fails. The Liberty views, the
abstract and the layout are read back too. OpenSTA passes no rising edge
through an ASAP7 clock gate that case analysis holds open, because the
condition on its falling arc disables the default arc. The readback
therefore uses copies of the kit's sequential libraries without that
condition, and an integrator timing these views in OpenSTA needs the same.
}
close $readme
