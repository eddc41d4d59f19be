# ----------------------------------------------------------------------------
# report_place.tcl
# Slack per clock and cell figures after placement
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]

# ============================================================================
# Slack per clock
# ============================================================================

# The worst path of each group gives its slack, and the ends of every
# violated path its total, at the slow corner.
estimate_parasitics -placement
set worst_file $::env(REPORTS_DIR)/3_place_worst.rpt
set ends_file  $::env(REPORTS_DIR)/3_place_ends.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 1 > $worst_file
report_checks -path_delay max -corner slow -format end -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 > $ends_file

proc read_ends {path} {
    set slacks {}
    set group ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {group (\S+)} $line -> group]} continue
        if {$group ne "" && [regexp {(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
            dict lappend slacks $group $slack
        }
    }
    close $file
    return $slacks
}

set worst [read_ends $worst_file]
set total [read_ends $ends_file]

puts $report [format "%-24s %12s %12s %10s" group wns_ps tns_ps failing]
foreach group [lsort [dict keys $worst]] {
    set failing [expr {[dict exists $total $group] ? [dict get $total $group] : {}}]
    set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0}]
    puts $report [format "%-24s %12.1f %12.1f %10d" $group [tcl::mathfunc::min {*}[dict get $worst $group]] $tns [llength $failing]]
}

# ============================================================================
# Cells
# ============================================================================

set cells 0
set slvt  0
set area  0.0
set unit  [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
puts $report ""
puts $report [format "%-16s %12d" cells $cells]
puts $report [format "%-16s %12.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-16s %12.1f" cell_area_um2 $area]
close $report
