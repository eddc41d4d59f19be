# =============================================================================
# cell_mix_report.tcl    Placed utilization, SLVT share and spare cells
# =============================================================================

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# Final utilization of each part, by its top module: target, least and
# most. The compact die of the base part is planned at about 81% after
# routing (block specification, section 18.1). The 85% outline of its trials
# ended at 76.6% and the 77.5% one at 84.0%, where the trace band had no room
# left for hold buffers, so its final layout must lie between 76% and 84%.
# The deep-history die ended at 79.7% and 79.5% in its first full layouts
# (macro arrangements A and B), and keeps that window around 80%.
set utilization_windows {
    scafell_tce      {81.0 76.0 84.0}
    scafell_tce_h256 {80.0 76.0 84.0}
}

# Share of standard cells on SLVT masters. Fill, decap and tap cells are not
# counted, and neither are macros or spare cells.
set slvt_maximum 32.0

proc fail {message} {
    puts "cell_mix_report: FAIL: $message"
    exit 1
}

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    fail "no readable database in DB"
}
set database $::env(DB)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[string match *.odb $database]} {
    read_db $database
} else {
    if {![info exists ::env(LEFS)] || $::env(LEFS) eq ""} { fail "LEFS is not set for $database" }
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $database
}

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $database" }
if {![dict exists $utilization_windows [$block getName]]} {
    fail "no utilization window for the top module [$block getName]"
}
lassign [dict get $utilization_windows [$block getName]] utilization_target utilization_minimum utilization_maximum

# A component whose master is missing is dropped by the DEF reader with only a warning
if {![string match *.odb $database]} {
    set declared [exec grep -m1 -E {^COMPONENTS [0-9]+ ;} $database]
    if {[lindex $declared 1] != [llength [$block getInsts]]} {
        fail "$database declares [lindex $declared 1] components, [llength [$block getInsts]] were read"
    }
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]
if {$core_area <= 0} { fail "core area is empty" }

# -----------------------------------------------------------------------------
# Tally
# -----------------------------------------------------------------------------

set macro_count  0
set macro_area   0.0
set tap_count    0
set tap_area     0.0
set cell_area    0.0
set spacer_count 0
set unplaced     {}
set flavours     {R 0 L 0 SL 0 other 0}
set spare_kinds  {}
set spare_area   0.0
set spare_used   0
set spare_faults {}

# A spare whose output is connected has been taken by an ECO, and only has
# to stay fixed. Every other spare is fixed and has each input on a tie cell
# of its own group.
proc spare_fault {inst} {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        return "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    regexp {^(spare_[a-z0-9]+_[0-9]+)_} $name -> group
    set used 0
    set loose {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} { set used 1 }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net    [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![regexp "^${group}_tie(lo|hi)_\\d+\$" [[$driver getInst] getName]]} {
            lappend loose [[$iterm getMTerm] getName]
        }
    }
    if {[string match TIE* [[$inst getMaster] getName]]} { set used 0 }
    if {!$used && [llength $loose]} {
        return "$name has [join $loose {, }] not tied in its group"
    }
    return [expr {$used ? "used" : ""}]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }

    switch -glob [$master getType] {
        BLOCK* {
            incr macro_count
            set macro_area [expr {$macro_area + $area}]
        }
        CORE_SPACER {
            incr spacer_count
        }
        CORE_WELLTAP {
            incr tap_count
            set tap_area [expr {$tap_area + $area}]
        }
        default {
            if {[regexp {^spare_[a-z0-9]+_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
                dict incr spare_kinds $kind
                set spare_area [expr {$spare_area + $area}]
                set fault [spare_fault $inst]
                if {$fault eq "used"} {
                    incr spare_used
                } elseif {$fault ne ""} {
                    lappend spare_faults $fault
                }
                continue
            }
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
                dict incr flavours $flavour
            } else {
                dict incr flavours other
            }
        }
    }
}

if {[llength $unplaced] > 0} {
    fail "[llength $unplaced] instances are not placed (first [lindex $unplaced 0])"
}

set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} { fail "no standard cells in $database" }

set spares      [tcl::mathop::+ 0 {*}[dict values $spare_kinds]]
set used        [expr {$cell_area + $spare_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share  [expr {100.0 * [dict get $flavours SL] / $cells}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "cell_mix_report: database $database"
puts [format "%-24s %10s %12s" item count area_um2]
puts [format "%-24s %10s %12.1f" core "" $core_area]
puts [format "%-24s %10d %12.1f" "function cells" $cells $cell_area]
puts [format "%-24s %10d %12.1f" "spare cells" $spares $spare_area]
puts [format "%-24s %10d %12.1f" taps $tap_count $tap_area]
puts [format "%-24s %10d %12.1f" macros $macro_count $macro_area]
puts [format "%-24s %10d %12s" "fill and decap, ignored" $spacer_count ""]
puts ""
puts [format "%-24s %10s" "spare kind" cells]
dict for {kind count} $spare_kinds {
    puts [format "%-24s %10d" $kind $count]
}
puts [format "%-24s %10d" "in use" $spare_used]
puts ""
puts [format "%-24s %10s %8s" flavour cells share]
dict for {flavour count} $flavours {
    puts [format "%-24s %10d %7.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts ""
puts [format "%-24s %9.1f%%  target %.0f%%, allowed %.0f%% to %.0f%%" utilization $utilization \
    $utilization_target $utilization_minimum $utilization_maximum]
puts [format "%-24s %9.1f%%  at most %.0f%%" "SLVT share" $slvt_share $slvt_maximum]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set failures {}
if {$utilization < $utilization_minimum || $utilization > $utilization_maximum} {
    lappend failures [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization \
        $utilization_minimum $utilization_maximum]
}
if {$slvt_share > $slvt_maximum} {
    lappend failures [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_maximum]
}
if {[dict get $flavours other] > 0} {
    lappend failures "[dict get $flavours other] cells of no known flavour"
}
if {[llength $spare_faults] > 0} {
    lappend failures "[llength $spare_faults] spare cells not fixed or not tied (first: [lindex $spare_faults 0])"
}

if {[llength $failures] > 0} {
    fail [join $failures ", "]
}
puts "cell_mix_report: PASS"
