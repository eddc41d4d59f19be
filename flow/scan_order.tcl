# ----------------------------------------------------------------------------
# scan_order.tcl
# Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# The scan flop whose SI pin a chain net drives, or an empty string. A
# buffer that the placement's repair put on a flop's output may stand
# between the two, so the search goes on through buffers.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set flop [next_flop [[$inst findITerm Y] getNet]]
            if {$flop ne ""} { return $flop }
        }
    }
    return ""
}

# Whether a net reaches another through buffers alone, as the last flop's
# output reaches the scan_out port buffer where the repair has buffered it.
proc reaches {net target} {
    if {$net eq $target} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            if {[reaches [[$inst findITerm Y] getNet] $target]} { return 1 }
        }
    }
    return 0
}

# The net that a port's untouchable buffer drives or is driven by
proc port_buffer_net {bterm pin} {
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} { return [[$inst findITerm $pin] getNet] }
    }
    return ""
}

# ============================================================================
# Chains as stitched
# ============================================================================

# Neighbours in a chain that hang on different leaf buffers see the skew
# between the leaves on a QN to SI hop of a few ps, which the hold repair
# pads. The flops of one leaf net are brought together, in the order in
# which the chain first reaches each leaf. The head and the last flop stay,
# so chain lengths and chain ends do not change.
set moved_total 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
    set head [port_buffer_net $bterm Y]
    set tail [port_buffer_net [$block findBTerm "scan_out\[$number\]"] A]
    if {$head eq "" || $tail eq ""} {
        utl::error FLW 951 "scan chain $number has no port buffer at one of its ends"
    }

    set flops {}
    set net $head
    while {[set flop [next_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {![reaches $net $tail]} {
        utl::error FLW 952 "scan chain $number ends on [$net getName], not at scan_out\[$number\]"
    }

    # ========================================================================
    # Order by leaf
    # ========================================================================

    set leaves {}
    foreach flop [lrange $flops 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves] [lrange $flops end end]]

    # ========================================================================
    # Stitching
    # ========================================================================

    set driver $head
    set moved 0
    foreach flop $order old $flops {
        if {$flop ne $old} { incr moved }
        # Each SI joins its driver's own QN net, ahead of any such buffer
        set iterm [$flop findITerm SI]
        $iterm disconnect
        $iterm connect $driver
        set driver [[$flop findITerm QN] getNet]
    }
    incr moved_total $moved
    utl::info FLW 953 "scan chain $number: [llength $flops] flops on [dict size $leaves] leaves, $moved moved"
}
utl::info FLW 954 "scan chains reordered by clock leaf, $moved_total flops moved"
