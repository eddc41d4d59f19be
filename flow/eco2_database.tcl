# ----------------------------------------------------------------------------
# eco2_database.tcl
# Release 2.1 database, netlist and layout checks
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO2_DEF)

# The layer resistance and capacitance go into the database, as every flow
# session puts them into the release database. The extraction reads them
# from there, and without them gives other wire resistances.
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
source $::env(ECO2_PATCH_TCL)

set touched {}
set nets_file [open $::env(ECO2_NETS)]
foreach line [split [string trim [read $nets_file]] \n] {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> name kind]} {
        dict set touched $name $kind
    }
}
close $nets_file

# The recipe compares this with the spliced DEF, so the database holds
# exactly what the DEF says.
write_def $::env(ECO2_READBACK)

set failures {}
set report [open $::env(REPORTS_DIR)/eco2_database.rpt w]
puts $report "Checks of the release 2.1 database read from $::env(ECO2_DEF)\n"

# ============================================================================
# Dont-touch marks
# ============================================================================

# The release marks its spares, their tie nets and the scan port buffers,
# and the DEF carries no marks. The used spares and the nets that the patch
# touched stay free.
set used {}
foreach connection $eco2_connections {
    dict set used [lindex $connection 0] 1
}
set marked_cells 0
set marked_nets  0
set marks_file [open $::env(ECO2_MARKS)]
foreach line [split [string trim [read $marks_file]] \n] {
    if {![regexp {^(cell|net)\s+(\S+)$} $line -> kind name]} {
        utl::error FLW 1025 "line '$line' of $::env(ECO2_MARKS) is not a mark"
    }
    if {$kind eq "cell" && ![dict exists $used $name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 1021 "marked cell $name of the release is not in the design"
        }
        $inst setDoNotTouch 1
        incr marked_cells
    } elseif {$kind eq "net" && ![dict exists $touched $name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 1022 "marked net $name of the release is not in the design"
        }
        $net setDoNotTouch 1
        incr marked_nets
    }
}
close $marks_file
puts $report [format "%-36s %8d" "Cells marked dont_touch" $marked_cells]
puts $report [format "%-36s %8d" "Nets marked dont_touch" $marked_nets]

# ============================================================================
# Opens and shorts
# ============================================================================

set routed [design_is_routed -verbose]
puts $report [format "%-36s %8s" "Every net routed" [expr {$routed ? "yes" : "no"}]]
if {!$routed} {
    lappend failures "the design has unrouted nets"
}

# Each touched net is checked in a window around its wiring, which holds the
# wires of its neighbours as well.
set margin [expr {round($::env(ECO2_DRC_MARGIN) * [$block getDbUnitsPerMicron])}]
set violations 0
set antennas   0
set windows    0
# A violation inside two windows counts in each
puts $report "\n[format "%-48s %10s %10s %8s" Net {Window um} Violations Antennas]"
dict for {name kind} $touched {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $report [format "%-48s %10s %10s %8s" $name "no wire" - -]
        continue
    }
    set box [$wire getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set category eco2_[incr windows]
    drt::check_drc -box $window -output_file $::env(REPORTS_DIR)/eco2_drc_$windows.rpt -marker_name $category
    set count [[$block findMarkerCategory $category] getMarkerCount]
    set antenna [check_antennas -net $name]
    incr violations $count
    incr antennas $antenna
    set size [format "%.1fx%.1f" [expr {($x2 - $x1 + 2 * $margin) / 1000.0}] [expr {($y2 - $y1 + 2 * $margin) / 1000.0}]]
    puts $report [format "%-48s %10s %10d %8d" $name $size $count $antenna]
}
if {$violations > 0} {
    lappend failures "$violations rule violations around the touched nets"
}
if {$antennas > 0} {
    lappend failures "$antennas antenna violations on the touched nets"
}

# ============================================================================
# Scan chains
# ============================================================================

# Chains traced from each scan input port through flops and the buffers of
# their scan paths, as the release 1.1 ECO traces them
proc next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 12} {incr depth} {
        set following {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend following [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $following
    }
    return NULL
}

set base_lengths {}
set chains_file [open $::env(ECO2_BASE_CHAINS)]
foreach line [split [string trim [read $chains_file]] \n] {
    dict set base_lengths {*}$line
}
close $chains_file

set chain_number ""
if {[llength $eco2_chain]} {
    lassign $eco2_chain chain_number after register before
}
puts $report "\n[format "%-8s %10s %10s" Chain Release ECO]"
set chains_file [open $::env(ECO2_CHAINS) w]
for {set number 0} {$number < 16} {incr number} {
    set net   [[$block findBTerm "scan_in\[$number\]"] getNet]
    set flops {}
    while {[set flop [next_flop $net]] ne "NULL"} {
        lappend flops [$flop getName]
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 2000} {
            utl::error FLW 1023 "scan chain $number does not end"
        }
    }
    set length [llength $flops]
    puts $chains_file "$number $length"
    puts $report [format "%-8d %10d %10d" $number [dict get $base_lengths $number] $length]

    set expected [dict get $base_lengths $number]
    if {$number eq $chain_number} {
        incr expected
        set place [lsearch -exact $flops $after]
        if {$place < 0 || [lrange $flops $place [expr {$place + 2}]] ne [list $after $register $before]} {
            lappend failures "chain $number does not hold $register between $after and $before"
        }
    }
    if {$length != $expected} {
        lappend failures "chain $number holds $length flops, $expected expected"
    }
}
close $chains_file

# ============================================================================
# Database and netlist
# ============================================================================

write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

puts $report "\n[expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
    puts $report "    $failure"
}
close $report
if {[llength $failures]} {
    utl::error FLW 1024 "the release 2.1 database fails [llength $failures] checks: [join $failures {; }]"
}
