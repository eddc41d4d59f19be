# ----------------------------------------------------------------------------
# scan_swap.tcl
# Scan flop swap and SLVT clock path after the floorplan
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_paths.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Scan flops
# ============================================================================

# Every functional register becomes the mux-D scan flop of its size and
# flavour, SDFH with QN only, with SE on scan_en. The OCCs' own registers stay
# plain, and so do registers on no functional tree. The domain goes with the
# instance as a property for the chain stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set domains     [clock_paths::domains $block]
set swapped     0

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    if {[string match *u_occ* $name] || ![dict exists $domains $name]} continue

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "no scan flop for $master"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbStringProperty_create $scan scan_domain [dict get $domains $name]
    incr swapped
}

utl::info FLW 912 "$swapped registers swapped for scan flops"

# ============================================================================
# Clock path
# ============================================================================

# Pin buffers, OCC gates and muxes, and the functional clock gates move to
# SLVT, because LVT and RVT there would exceed the insertion limit.
set moved 0
foreach port {clk_trc clk_noc clk_ring scan_clk} {
    foreach inst [dict get [clock_paths::reach $block $port] path] {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast_name]} continue
        set fast [$db findMaster $fast_name]
        if {$fast ne "NULL" && [$inst swapMaster $fast]} { incr moved }
    }
}

utl::info FLW 913 "$moved clock path cells moved to SLVT"
