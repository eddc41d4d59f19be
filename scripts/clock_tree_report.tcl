# =============================================================================
# clock_tree_report.tcl    Insertion delay and skew of each clock tree
# =============================================================================

# The constraints are sourced at the global level, where the project's own
# set variables such as outside, port and clock, so this script keeps its
# state in a namespace of its own.
namespace eval clock_tree_report {

    # -------------------------------------------------------------------------
    # Settings
    # -------------------------------------------------------------------------

    set insertion_limit_ps 350.0
    set skew_limit_ps      80.0

    # Domain and the clock pin that clocks it in functional mode
    set domains [expr {[info exists ::env(CLOCK_DOMAINS)] ? $::env(CLOCK_DOMAINS) : {
        trc   clk_trc
        noc   clk_noc
        ring  clk_ring
    }}]

    # Root pin of each tree where a test mode moves it
    set mode_roots {
        shift    {trc scan_clk  noc scan_clk  ring scan_clk}
        capture  {ring scan_clk}
    }

    # The timer passes no rising edge through an ICG whose ENA or SE is held at 1,
    # which scan_mode low does to each OCC's fast gate and scan_en high to every
    # gate in shift. These ports are left free while the trees are measured.
    set free_ports {
        func   scan_mode
        shift  scan_en
    }

    # The OCCs' own registers sit ahead of the tree they drive and are left out
    set occ_pattern [expr {[info exists ::env(OCC_PATTERN)] ? $::env(OCC_PATTERN) : "*u_occ*"}]

    proc fail {message} {
        puts "clock_tree_report: FAIL: $message"
        exit 1
    }

    proc need {name} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
        return $::env($name)
    }

    set database [need DB]
    set corner   [need CORNER]
    set mode     [need MODE]
    set sdc      [need SDC]
    set libs     [need LIBS]

    foreach file [concat $database $sdc $libs] {
        if {![file readable $file]} { fail "cannot read $file" }
    }

    # -------------------------------------------------------------------------
    # Design and libraries
    # -------------------------------------------------------------------------

    if {[string match *.odb $database]} {
        read_db $database
        foreach lib $libs { read_liberty $lib }
    } else {
        foreach lef [need LEFS] { read_lef $lef }
        foreach lib $libs { read_liberty $lib }
        read_def $database

        # A component whose master is missing is dropped with only a warning
        set declared [exec grep -m1 -E {^COMPONENTS [0-9]+ ;} $database]
        set read [llength [[ord::get_db_block] getInsts]]
        if {[lindex $declared 1] != $read} {
            fail "$database declares [lindex $declared 1] components, $read were read"
        }
    }

    set time_scale [sta::unit_scale time]
    if {abs($time_scale - 1e-12) > 1e-15} {
        fail "time unit is $time_scale s, not 1 ps"
    }

    # -------------------------------------------------------------------------
    # Sinks
    # -------------------------------------------------------------------------

    # Register clock pins, and every clock pin of a macro, since the register
    # query misses a macro clock that launches no output.
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    set macro_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [get_property $pin is_clock]} {
                dict set sinks [get_full_name $pin] $pin
                dict set macro_clock_pins [get_full_name $pin] 1
            }
        }
    }
    if {[dict size $sinks] == 0} { fail "no register or macro clock pins in $database" }

    # -------------------------------------------------------------------------
    # Domain of each sink
    # -------------------------------------------------------------------------

    # One probe clock on each domain pin, with no case analysis, marks the sinks
    # that each pin reaches through its tree.
    foreach {domain port} $domains {
        if {[get_ports -quiet $port] eq ""} { fail "no port $port for domain $domain" }
        create_clock -name probe_$domain -period 1000 [get_ports $port]
    }
    sta::find_timing 1

    set members  {}
    set outside  {}
    set ambiguous   {}
    set occ_pins 0
    dict for {name pin} $sinks {
        if {[string match $occ_pattern $name]} {
            incr occ_pins
            continue
        }
        set found {}
        foreach clock [get_property $pin clocks] {
            set clock_name [get_name $clock]
            if {[string match probe_* $clock_name]} {
                lappend found [string range $clock_name 6 end]
            }
        }
        switch [llength $found] {
            0       { lappend outside $name }
            1       { dict lappend members [lindex $found 0] $pin }
            default { lappend ambiguous "$name ($found)" }
        }
    }
    delete_clock [all_clocks]

    # -------------------------------------------------------------------------
    # Mode constraints
    # -------------------------------------------------------------------------

    read_sdc $sdc

    # The periods show which speed grade the constraints were read at
    set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "unset"}]
    set periods {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        lappend periods [format "%s %g" $clock [get_property [get_clocks $clock] period]]
    }
    puts "clock_tree_report: GRADE $grade, clock periods (ps): [join $periods {, }]"

    if {[dict exists $free_ports $mode]} {
        foreach port [dict get $free_ports $mode] {
            if {[get_ports -quiet $port] ne ""} {
                unset_case_analysis [get_ports $port]
                puts "clock_tree_report: $port left free for the measurement"
            }
        }
    }

    # Each domain is timed from the clock defined on its root pin, and every
    # other clock is removed, so that a freed port lets no second clock in.
    set roots {}
    foreach {domain port} $domains {
        set root $port
        if {[dict exists $mode_roots $mode $domain]} {
            set root [dict get $mode_roots $mode $domain]
        }
        set root_clock ""
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_full_name $source] eq $root} { set root_clock $clock }
            }
        }
        if {$root_clock eq ""} { fail "$sdc defines no clock on $root for domain $domain" }
        dict set roots $domain [list $root [get_name $root_clock]]
    }

    set kept [lsort -unique [lmap {domain root} $roots { lindex $root 1 }]]
    foreach clock [all_clocks] {
        if {[get_name $clock] ni $kept} { delete_clock $clock }
    }
    set_propagated_clock [all_clocks]

    # -------------------------------------------------------------------------
    # Parasitics
    # -------------------------------------------------------------------------

    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        set parasitics "extracted ($::env(SPEF))"
    } else {
        source [need RC_TCL]
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    sta::find_timing 1

    # -------------------------------------------------------------------------
    # Measurement
    # -------------------------------------------------------------------------

    # Latest rising arrival at a pin over the clock paths of one clock, or an
    # empty string. A freed port that reaches the tree through a mux select or
    # a gate enable brings a data arrival, which the pin property would take.
    proc clock_arrival {pin clock} {
        set latest ""
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp { (\S+) [\^v] \(clock } [$path tag] -> name] || $name ne $clock} continue
                set arrival [sta::time_sta_ui [$path arrival]]
                if {$latest eq "" || $arrival > $latest} { set latest $arrival }
            }
            $paths finish
        }
        return $latest
    }

    # Arrivals are the late rising clock arrivals with the derates of the
    # mode's constraints. Skew is their spread within the domain.
    puts "clock_tree_report: database $database"
    puts "clock_tree_report: corner $corner, mode $mode, constraints $sdc, parasitics $parasitics"
    puts [format "%-6s %-9s %-9s %7s %7s %11s %11s %9s  %s" \
        domain root clock sinks macros insertion_ps earliest_ps skew_ps "latest sink"]

    set failures {}
    foreach {domain port} $domains {
        lassign [dict get $roots $domain] root clock
        set root_arrival [clock_arrival [sta::get_port_pin [get_ports $root]] $clock]
        if {$root_arrival eq ""} {
            lappend failures "$domain: no rising edge of $clock at $root"
            continue
        }
        if {![dict exists $members $domain]} {
            lappend failures "$domain: no sinks"
            puts [format "%-6s %-9s %-9s %7d" $domain $root $clock 0]
            continue
        }

        set latest   -1e30
        set earliest 1e30
        set latest_pin ""
        set unclocked {}
        set macro_pins 0
        foreach pin [dict get $members $domain] {
            set name [get_full_name $pin]
            set arrival [clock_arrival $pin $clock]
            if {$arrival eq ""} {
                lappend unclocked $name
                continue
            }
            if {[dict exists $macro_clock_pins $name]} { incr macro_pins }
            set insertion [expr {$arrival - $root_arrival}]
            if {$insertion > $latest} {
                set latest $insertion
                set latest_pin $name
            }
            if {$insertion < $earliest} { set earliest $insertion }
        }

        if {[llength $unclocked] > 0} {
            lappend failures "$domain: [llength $unclocked] sinks get no rising edge of $clock (first [lindex $unclocked 0])"
            continue
        }
        set skew [expr {$latest - $earliest}]
        puts [format "%-6s %-9s %-9s %7d %7d %11.1f %11.1f %9.1f  %s" $domain $root $clock \
            [llength [dict get $members $domain]] $macro_pins $latest $earliest $skew $latest_pin]
        if {$latest > $insertion_limit_ps} {
            lappend failures [format "%s: insertion %.1f ps over %.0f ps" $domain $latest $insertion_limit_ps]
        }
        if {$skew > $skew_limit_ps} {
            lappend failures [format "%s: skew %.1f ps over %.0f ps" $domain $skew $skew_limit_ps]
        }
    }

    puts "clock_tree_report: limits: insertion $insertion_limit_ps ps, skew $skew_limit_ps ps"
    puts "clock_tree_report: $occ_pins OCC clock pins left out, [llength $outside] sinks on no domain pin"
    foreach name [lrange $outside 0 4] { puts "clock_tree_report:   on no domain pin: $name" }
    if {[llength $ambiguous] > 0} {
        lappend failures "[llength $ambiguous] sinks reached from two domain pins (first [lindex $ambiguous 0])"
    }

    # -------------------------------------------------------------------------
    # Verdict
    # -------------------------------------------------------------------------

    if {[llength $failures] > 0} {
        foreach failure $failures { puts "clock_tree_report: $failure" }
        fail "$corner $mode: [llength $failures] misses"
    }
    puts "clock_tree_report: PASS $corner $mode"

}
