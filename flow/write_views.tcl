# ----------------------------------------------------------------------------
# write_views.tcl
# Abstract, netlist, parasitics and notes of the routed block
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]
set views $::env(VIEWS)
set top   [$block getName]

# ============================================================================
# Abstract
# ============================================================================

# Signals are routed over the whole core, so every layer in use is blocked
# outside the pins.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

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
write_verilog -remove_cells [lsort -unique $physical] $views/$top.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so the slow and the fast corner
# share one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
    write_spef $views/$top.$corner.spef
}

# ============================================================================
# Notes for integration
# ============================================================================

set readme [open $views/README.txt w]
puts -nonewline $readme [string map [list TOP $top RULE [string repeat = [string length "$top hand-off views"]]] {TOP hand-off views
RULE

Scafell-TCE is a four-channel trace compression and DRAM spill engine in
ASAP7. These are the views of its routed layout that chip integration takes.
One layout serves both speed grades of the block. Times are in ps and
capacitances in fF, as in the kit's Liberty files.

1 Speed Grades
--------------

The grades are named for the frequency of clk_trc in MHz and run the
clocks at the periods given in Table 1. The layout is built and timed for
grade 1100 and serves grade 1000 as well.

Table 1: clock periods (ps) of each grade

===== ======= ======= ======== ========
Grade clk_trc clk_noc clk_ring scan_clk
===== ======= ======= ======== ========
1100  909     1136    10000    10000
1000  1000    1250    10000    10000
===== ======= ======= ======== ========

2 Files
-------

Every file is written from the routed database, and the layout is copied
from it. The files are listed in Table 2.

Table 2: views

}]

# Table 2, with the first column as wide as the longest file name
set files {
    README.txt                    both all  all     "these notes"
    TOP.gds                       both all  all     "layout, top cell TOP"
    TOP.lef                       both all  all     abstract
    TOP.v                         both all  all     "netlist without fill, decap and tap cells"
    TOP.slow.spef                 both SS   all     parasitics
    TOP.fast.spef                 both FF   all     parasitics
    TOP.slow.lib                  1100 SS   func    "timing view"
    TOP.fast.lib                  1100 FF   func    "timing view"
}
foreach grade {1100 1000} {
    foreach mode {func shift capture} {
        foreach corner {slow fast} {
            lappend files TOP.$grade.$mode.$corner.sdc $grade [expr {$corner eq "slow" ? "SS" : "FF"}] $mode constraints
        }
    }
}
set files [string map [list TOP $top] $files]
set width [tcl::mathfunc::max {*}[lmap {file grade corner mode contents} $files { string length $file }]]
set rule  "[string repeat = $width] ===== ====== ======= [string repeat = 41]"
puts $readme $rule
puts $readme [format "%-${width}s %-5s %-6s %-7s %s" File Grade Corner Mode Contents]
puts $readme $rule
foreach {file grade corner mode contents} $files {
    puts $readme [format "%-${width}s %-5s %-6s %-7s %s" $file $grade $corner $mode $contents]
}
puts $readme $rule

puts -nonewline $readme {
The kit has one set of extraction rules, so both SPEF files hold the same
extraction. The two SRAM macros (fakeregfile_128x64 and fakeram_256x64) have
a typical view only, so the constraints derate their delays by 10% at both
corners, and every figure that rests on them is an estimate.

3 Constraints
-------------

Each SDC file holds the whole mode at one corner and grade and sources no
other file. It is written in a session that holds that corner alone, and
must be read with the Liberty files and the SPEF of the same corner. The
files of the two grades differ in the fast clocks' periods and in the
bounds taken from them, which are the crossing bounds between clock
domains, the reset bounds and the bound on scan_out. Port budgets are the
same at both grades. They are given against a reference register near the
mean clock arrival of the port's domain at that corner (-reference_pin), so
they follow the block's own insertion delay in the integrating timer, and
the reference register may differ between the two corners of a mode. Every
clock is propagated. The inputs are driven by BUFx4_ASAP7_75t_L, named
without its library.

4 Timing Views
--------------

Both Liberty views time func mode, with scan_mode and scan_en low, under
the constraints of grade 1100. A model holds delays and checks at the pins,
which do not depend on the clock periods, so the same views serve grade
1000. They are written without driving cells, because the model would count
the driver into every arc and the integrating block adds its own. Path
exceptions given with -through or -to are left out of the model, so an arc
that such an exception covers may be pessimistic.

Shift and capture are driven by the tester from the pins, with scan_clk,
scan_en and scan_mode at the block's pins and scan_clk at 100 MHz. The chip
level times these modes with their SDC files on the netlist and SPEF, not from
a Liberty view, because their case values move whole clock trees onto
scan_clk or the OCC pulses, which a model written for func mode cannot show.

5 Readback
----------

The views are read back in fresh sessions before they are handed off, and
the folder must hold exactly the files of Table 2. For every grade, mode
and corner, OpenSTA reads the netlist, the kit's and the macros' Liberty
files of that corner, its SPEF and its SDC file. Any warning, unmatched
object or unconstrained endpoint fails, and so does a clock whose period is
not that of the file's grade in Table 1. The Liberty views, the abstract
and the layout are read back too. OpenSTA passes no rising edge through an
ASAP7 clock gate that case analysis holds open, because the condition on
its falling arc disables the default arc. The readback therefore uses
copies of the kit's sequential libraries without that condition, and an
integrator timing these views in OpenSTA needs the same.
}
close $readme
