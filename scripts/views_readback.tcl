# ----------------------------------------------------------------------------
# views_readback.tcl
# Reads the hand-off views back in a fresh session
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "views_readback: FAIL $::env(CHECK): $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# A name per line, as the timing session writes the ports
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    if {![llength $names]} { fail "$path lists no ports" }
    return $names
}

set check [need CHECK]
set top   [expr {[info exists ::env(PART)] ? $::env(PART) : "scafell_tce"}]

# ============================================================================
# Timing: netlist, parasitics and constraints of one mode and corner
# ============================================================================

if {$check eq "timing"} {
    foreach lib [need LIBS] {
        read_liberty $lib
    }
    read_verilog [need NETLIST]
    link_design $top
    read_spef [need SPEF]
    read_sdc [need SDC]

    # Clock periods of the file's grade
    foreach {name period} [need PERIODS] {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            fail "no clock $name"
        }
        set written [get_property $clock period]
        if {abs($written - $period) > 0.001} {
            fail "$name has a period of [format %g $written] ps, not the grade's $period ps"
        }
        puts "views_readback: period $name [format %g $written] ps"
    }

    set ports [open [need PORTS] w]
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        puts $ports $port
    }
    close $ports

    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    puts $report
    set unconstrained 0
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> unconstrained
    if {$unconstrained > 0} {
        fail "$unconstrained unconstrained endpoints"
    }

    puts "views_readback: clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# ============================================================================
# Liberty: the block's cell and a pin for every port
# ============================================================================

if {$check eq "liberty"} {
    read_liberty [need LIBERTY]
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
        fail "[need LIBERTY] holds [llength $cells] cells named $top"
    }
    set cell [lindex $cells 0]
    set missing {}
    foreach port [read_names [need PORTS]] {
        if {[$cell find_liberty_port $port] eq "NULL"} { lappend missing $port }
    }
    if {[llength $missing]} {
        fail "[llength $missing] ports have no pin, such as [lindex $missing 0]"
    }
    puts "views_readback: [get_full_name $cell] has a pin for each port"
}

# ============================================================================
# Abstract: the block's macro and a pin for every port
# ============================================================================

if {$check eq "abstract"} {
    read_lef [need TECH_LEF]
    read_lef [need LEF]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "[need LEF] has no macro $top"
    }
    set missing {}
    foreach port [read_names [need PORTS]] {
        if {[$master findMTerm $port] eq "NULL"} { lappend missing $port }
    }
    if {[llength $missing]} {
        fail "[llength $missing] ports have no pin, such as [lindex $missing 0]"
    }
    set micron [[ord::get_db] getDbuPerMicron]
    puts "views_readback: macro $top [expr {[$master getWidth] / double($micron)}] x\
          [expr {[$master getHeight] / double($micron)}] um, a pin for each port"
}

puts "views_readback: PASS $check"
