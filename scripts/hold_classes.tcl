# =============================================================================
# hold_classes.tcl    Hold slack of every endpoint, by class
# =============================================================================

# The constraints are sourced at the global level, where the project's own
# set variables such as outside, port and clock, so this script keeps its
# state in a namespace of its own.
namespace eval hold_classes {

    proc fail {message} {
        puts "hold_classes: FAIL: $message"
        exit 1
    }

    proc need {name} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
        return $::env($name)
    }

    proc setting {name default} {
        if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
        return $default
    }

    # -------------------------------------------------------------------------
    # Settings
    # -------------------------------------------------------------------------

    set database [need DB]
    set corner   [need CORNER]
    set mode     [need MODE]
    set libs     [need LIBS]
    set output   [need OUT]
    set sdc      [setting SDC constraints/$mode.sdc]
    set spef     [setting SPEF ""]
    set estimate [setting ESTIMATE placement]
    set copies   [setting LIBERTY_COPIES ""]

    foreach file [concat $database $sdc $libs $spef] {
        if {![file readable $file]} { fail "cannot read $file" }
    }
    if {$estimate ni {placement global_routing}} {
        fail "ESTIMATE is $estimate, not placement or global_routing"
    }

    # -------------------------------------------------------------------------
    # Libraries
    # -------------------------------------------------------------------------

    # The kit's ICG cells give their GCLK rise through a default arc, which
    # the timer drops as soon as ENA or SE is held at 1 and a conditional arc
    # holds. Every register behind such a gate is then left untimed (OCC
    # gates in func, every gate in shift). With LIBERTY_COPIES set, each
    # library with ICG cells is read from a run-time copy without the
    # condition, as sign-off reads it.
    set read_libs {}
    foreach lib $libs {
        if {$copies eq "" || [file extension $lib] ne ".lib"} {
            lappend read_libs $lib
            continue
        }
        set channel [open $lib r]
        set text [read $channel]
        close $channel
        set changed [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$changed == 0} {
            lappend read_libs $lib
            continue
        }
        file mkdir $copies
        set copy [file join $copies [file tail $lib]]
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        puts "hold_classes: $changed ICG clock arcs made unconditional in $copy"
        lappend read_libs $copy
    }

    # -------------------------------------------------------------------------
    # Design
    # -------------------------------------------------------------------------

    foreach lib $read_libs { read_liberty $lib }
    if {[string match *.odb $database]} {
        read_db $database
    } else {
        foreach lef [need LEFS] { read_lef $lef }
        read_def $database

        # A component whose master is missing is dropped with only a warning
        set declared [exec grep -m1 -E {^COMPONENTS [0-9]+ ;} $database]
        set read [llength [[ord::get_db_block] getInsts]]
        if {[lindex $declared 1] != $read} {
            fail "$database declares [lindex $declared 1] components, $read were read"
        }
    }

    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        fail "time unit is [sta::unit_scale time] s, not 1 ps"
    }

    # The global routes are read back from the guides that the router keeps
    # in its database. A DEF holds none.
    if {$spef eq "" && $estimate eq "global_routing"} {
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]] > 0} { incr routed }
        }
        if {$routed == 0} { fail "$database holds no global routes" }
        puts "hold_classes: $routed nets with global routes"
    }

    # Chain heads are found before the constraints, whose case analysis holds
    # scan_in low in func and capture and would hide them.
    set scan_ports [get_ports -quiet {scan_in[*]}]
    set chain_heads {}
    foreach pin [get_fanout -from $scan_ports -endpoints_only -flat] {
        dict set chain_heads [get_full_name $pin] 1
    }
    if {[dict size $chain_heads] != [llength $scan_ports]} {
        fail "[dict size $chain_heads] chain heads found for [llength $scan_ports] scan inputs"
    }

    # -------------------------------------------------------------------------
    # Parasitics and constraints
    # -------------------------------------------------------------------------

    proc load_parasitics {} {
        variable spef
        variable estimate
        if {$spef ne ""} {
            read_spef $spef
        } else {
            source [need RC_TCL]
            estimate_parasitics -$estimate
        }
    }

    # Port budgets count from the built tree, so the parasitics are loaded
    # before the constraints. They are loaded again afterwards, because a net
    # whose arrival the constraints asked for keeps its reduced model.
    load_parasitics
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list source $sdc]} message]} { fail "$sdc: $message" }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    if {[info commands sta::set_recovery_removal_checks_enabled] ne ""} { sta::set_recovery_removal_checks_enabled 1 }
    if {[info commands sta::set_gated_clk_checks_enabled] ne ""} { sta::set_gated_clk_checks_enabled 1 }
    load_parasitics

    if {$spef ne ""} {
        sta::redirect_string_begin
        report_parasitic_annotation
        set report [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
            fail "cannot read the parasitic annotation report"
        }
        puts "hold_classes: $unannotated drivers without parasitics"
    }

    # -------------------------------------------------------------------------
    # Classes
    # -------------------------------------------------------------------------

    # A crossing is a check between two clocks, or the data input of a
    # synchronizer's first stage. A scan input of a synchronizer is fed from
    # its own chain and keeps the scan class.
    proc classify {pin start_clock end_clock} {
        variable chain_heads
        if {[$pin is_top_level_port]} { return output }
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        set pin_name [get_property $pin lib_pin_name]
        set cell [get_property $inst ref_name]
        if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return crossing }
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { return macro }
        if {[string match ICG* $cell]} { return clock_gate }
        if {[string match SDFH* $cell] || [string match DFF* $cell]} {
            switch $pin_name {
                SI {
                    if {[dict exists $chain_heads [get_full_name $pin]]} { return chain_head }
                    return scan_in
                }
                SE { return scan_enable }
                D  {
                    if {[string match *sync*meta_q* $inst_name]} { return crossing }
                    return data
                }
            }
        }
        return other
    }

    # -------------------------------------------------------------------------
    # Endpoints
    # -------------------------------------------------------------------------

    proc clock_name {clock} {
        if {$clock in {"" NULL}} { return "" }
        return [get_name $clock]
    }

    set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} { fail "no hold checks in $database" }

    set channel [open $output w]
    puts $channel [join {endpoint class slack_ps cell startpoint launch_clock capture_clock} \t]
    set counts {}
    set endpoints {}
    foreach end $ends {
        set pin [$end pin]
        set start_clock [clock_name [get_property $end startpoint_clock]]
        set end_clock [clock_name [$end target_clk]]
        set class [classify $pin $start_clock $end_clock]
        set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
        dict incr counts $class
        set slack [format %.2f [sta::time_sta_ui [$end slack]]]
        dict set endpoints [get_full_name $pin] [list $class $slack]
        puts $channel [join [list [get_full_name $pin] $class $slack \
            $cell [get_full_name [get_property $end startpoint]] $start_clock $end_clock] \t]
    }
    close $channel

    # Registers with no hold check at any input, such as those behind a
    # clock gate that the timer passes no edge through
    set checked {}
    foreach end $ends {
        if {![[$end pin] is_top_level_port]} { dict set checked [get_full_name [[$end pin] instance]] 1 }
    }
    set unchecked 0
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $checked [get_full_name [$pin instance]]]} { incr unchecked }
    }

    puts "hold_classes: database $database"
    puts "hold_classes: corner $corner, mode $mode, constraints $sdc"
    if {$spef ne ""} {
        puts "hold_classes: parasitics extracted ($spef)"
    } else {
        puts "hold_classes: parasitics estimated from [string map {_ " "} $estimate]"
    }
    puts "hold_classes: [llength $ends] endpoints, [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps worst"
    puts "hold_classes: $unchecked registers without a hold check"
    dict for {class count} $counts { puts [format "hold_classes:   %-12s %6d" $class $count] }

    # -------------------------------------------------------------------------
    # Hold buffers
    # -------------------------------------------------------------------------

    # Each cell that repair named hold* is charged to the endpoint with the
    # least hold slack in its fanout, which is the one that repair padded.
    set pattern [setting HOLD_BUFFER_PATTERN hold*]
    set buffers [get_cells -quiet $pattern]
    set served {}
    set channel [open [setting BUFFERS_OUT $output.buffers] w]
    puts $channel [join {buffer cell class endpoint slack_ps} \t]
    foreach buffer $buffers {
        set worst ""
        foreach pin [get_fanout -from [get_pins -of_objects $buffer -filter "direction == output"] -endpoints_only -flat] {
            set name [get_full_name $pin]
            if {![dict exists $endpoints $name]} continue
            lassign [dict get $endpoints $name] class slack
            if {$worst eq "" || $slack < [lindex $worst 2]} { set worst [list $name $class $slack] }
        }
        if {$worst eq ""} { set worst {- untimed -} }
        lassign $worst name class slack
        dict incr served $class
        puts $channel [join [list [get_full_name $buffer] [get_property $buffer ref_name] $class $name $slack] \t]
    }
    close $channel
    puts "hold_classes: [llength $buffers] cells named $pattern"
    dict for {class count} $served { puts [format "hold_classes:   buffers for %-12s %6d" $class $count] }
}
