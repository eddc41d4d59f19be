# ----------------------------------------------------------------------------
# eco2_timing.tcl
# Slack of one mode and corner, overall and through the patch
# ----------------------------------------------------------------------------

# The session holds one corner, because with both the fast corner's XOR2 and
# XNOR2 groups that the slow files lack are passed by at link time.
read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)

source $::env(ECO2_PATCH_TCL)
set touched {}
set nets_file [open $::env(ECO2_NETS)]
foreach line [split [string trim [read $nets_file]] \n] {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> name kind]} {
        dict set touched $name $kind
    }
}
close $nets_file

# ============================================================================
# Paths of the patch
# ============================================================================

# A path belongs to the patch when it passes a touched net, or starts or
# ends at a used cell or at a register clocked by a touched net.
set nets  {}
set cells {}
foreach connection $eco2_connections {
    lappend cells [lindex $connection 0]
}
dict for {name kind} $touched {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        utl::error FLW 1031 "touched net $name is not in the design"
    }
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
}
set cells [get_cells [lsort -unique $cells]]
set selections {}
if {[llength $nets]} {
    lappend selections [list -through $nets]
}
if {[llength $cells]} {
    lappend selections [list -from $cells] [list -to $cells]
}

proc worst {paths} {
    set slack inf
    set end   -
    foreach path $paths {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set end   [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $slack $end]
}

set mode   $::env(MODE)
set corner $::env(CORNER)
set rows {}
foreach {check delay} {setup max hold min} {
    set overall [worst_slack -$delay]
    set paths {}
    foreach selection $selections {
        lappend paths {*}[find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    lassign [worst $paths] patch end
    lappend rows [list $check $overall $patch $end [llength $paths]]
}

# ============================================================================
# Report
# ============================================================================

# A patch without timed paths shows a dash for its slack
set report [open $::env(REPORT) w]
puts $report "$mode mode at the $corner corner, slack in ps\n"
puts $report [format "%-6s %10s %10s %6s  %s" Check Overall Patch Groups "Worst end of the patch"]
foreach row $rows {
    lassign $row check overall patch end count
    set patch_slack [expr {$patch == inf ? "-" : [format %.1f $patch]}]
    puts $report [format "%-6s %10.1f %10s %6d  %s" $check $overall $patch_slack $count $end]
}
close $report

# The worst path of each selection at each check, in full
foreach delay {max min} {
    foreach selection $selections {
        report_checks {*}$selection -path_delay $delay -format full_clock_expanded -fields {capacitance slew}
    }
}

foreach row $rows {
    lassign $row check overall patch
    if {$overall < 0 || $patch < 0} {
        utl::error FLW 1032 "$mode mode at the $corner corner has negative $check slack\
            ([format %.1f $overall] ps overall, [format %.1f $patch] ps on the patch)"
    }
}
