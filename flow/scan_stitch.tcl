# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Chains per domain
# ============================================================================

# Chains 0 to 12 are trc, 13 and 14 noc, 15 ring. Chain k runs from
# scan_in[k] to scan_out[k].
set plan {trc {0 12} noc {13 14} ring {15 15}}

set members {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend members [$property getValue] [list $inst [$box xCenter] [$box yCenter]]
}

# ============================================================================
# Order by location
# ============================================================================

# A domain's registers are cut into vertical slices of equal count, one for
# each chain. In its slice a chain climbs the west half from the south edge,
# where its pins are, and comes back down the east half.
proc order_slice {slice} {
    set slice [lsort -integer -index 1 $slice]
    set half  [expr {[llength $slice] / 2}]
    set west  [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set east  [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    concat $west $east
}

# A chain must not end on a synchronizer stage that feeds another stage,
# which would then drive a port as well. That is the first stage of every
# synchronizer and the middle one of the three-stage reset synchronizers.
proc feeds_next_stage {name} {
    expr {[string match *meta_q* $name] || [string match *u_reset_sync_*sync_q* $name]}
}

proc move_first_stage_back {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![feeds_next_stage [[lindex $chain $index 0] getName]]} break
    }
    if {$index < 0 || $index == $last} { return $chain }
    set member [lindex $chain $index]
    concat [lreplace $chain $index $index] [list $member]
}

set chains {}
dict for {domain range} $plan {
    lassign $range first final
    set count [expr {$final - $first + 1}]
    if {![dict exists $members $domain]} {
        utl::error FLW 921 "no scan flops in domain $domain"
    }
    set sorted [lsort -integer -index 1 [dict get $members $domain]]
    set total  [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set start [expr {$index * $total / $count}]
        set end   [expr {($index + 1) * $total / $count - 1}]
        set chain [move_first_stage_back [order_slice [lrange $sorted $start $end]]]
        dict set chains [expr {$first + $index}] [lmap member $chain { lindex $member 0 }]
    }
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A buffer beside the port, between the port's net and the chain's net.
# The port buffering of the flow has already passed the scan ports by, since
# they were unread or tied. The timing repair after the clock tree, which
# sees these paths untimed in func mode, removed the input buffers until they
# were made untouchable.
proc port_buffer {block bterm inner direction} {
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set outer [$bterm getNet]
    if {$outer eq "NULL"} {
        set outer [odb::dbNet_create $block ${name}_port]
        $bterm connect $outer
    }
    if {$direction eq "input"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }
    $buffer setDoNotTouch 1
}

dict for {number flops} $chains {
    set scan_in  [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]

    # Head
    set net [odb::dbNet_create $block "scan_chain_${number}_head"]
    port_buffer $block $scan_in $net input

    # Body
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $block [$flop findITerm QN] "scan_chain_${number}_[$flop getId]"]
    }

    # Tail: the RTL ties the scan outputs, so the tie goes, and the port
    # takes the last flop's output through its buffer.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set iterms [$old getITerms]
        if {[llength [$old getBTerms]] == 0 && [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
            odb::dbInst_destroy [[lindex $iterms 0] getInst]
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    port_buffer $block $scan_out $net output

    utl::info FLW 922 "scan chain $number: [llength $flops] flops"
}

# Chain lengths for the shift simulation
set chain_file [open $::env(SCAN_CHAINS) w]
dict for {number flops} $chains {
    puts $chain_file "$number [llength $flops]"
}
close $chain_file

# ============================================================================
# Scan enable tree
# ============================================================================

# scan_en is held by case analysis in the functional constraints, so the
# usual repair leaves its thousands of loads on one net. The router's own
# hook builds the tree.
source $::env(SCAN_ENABLE_TREE_TCL)

# scan_en switches in shift, so its port gets a buffer at the pin, as the
# scan_in and scan_out ports do. The tree's first stage moves behind it. Left
# on the port, an SE pin there missed hold in shift by 29 ps at FF.
set scan_en    [$block findBTerm scan_en]
set tree_root  [odb::dbNet_create $block scan_en_tree]
set tree_loads [[$scan_en getNet] getITerms]
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $tree_root
}
port_buffer $block $scan_en $tree_root input
utl::info FLW 923 "scan_en port buffer drives [llength $tree_loads] loads"
