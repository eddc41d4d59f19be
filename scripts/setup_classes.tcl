# =============================================================================
# setup_classes.tcl    Setup ends under a slack bound, by class of path
# =============================================================================

# The constraints are sourced at the global level, where they set variables
# of their own, so this script keeps its state in a namespace.
namespace eval setup_classes {

    proc fail {message} {
        puts "setup_classes: FAIL: $message"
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
    set mode     [need MODE]
    set libs     [need LIBS]
    set output   [need OUT]
    set sdc      [setting SDC constraints/$mode.sdc]
    set spef     [setting SPEF ""]
    set bound    [setting SLACK_BOUND 0]

    foreach file [concat $database $sdc $libs $spef] {
        if {![file readable $file]} { fail "cannot read $file" }
    }

    # -------------------------------------------------------------------------
    # Design
    # -------------------------------------------------------------------------

    # The kit's ICG cells give their GCLK rise through a default arc, which
    # the timer drops as soon as ENA or SE is held at 1, so every register
    # behind an OCC gate would go untimed. Each library with ICG cells is
    # read from a run-time copy in COPIES without the condition, as sign-off
    # reads it.
    set copies [need COPIES]
    set read_libs {}
    foreach lib $libs {
        if {[file extension $lib] ne ".lib"} {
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
        puts "setup_classes: $changed ICG clock arcs made unconditional in $copy"
        lappend read_libs $copy
    }
    foreach lib $read_libs { read_liberty $lib }
    foreach lef [need LEFS] { read_lef $lef }
    read_def $database

    # A component whose master is missing is dropped with only a warning
    set declared [exec grep -m1 -E {^COMPONENTS [0-9]+ ;} $database]
    set read [llength [[ord::get_db_block] getInsts]]
    if {[lindex $declared 1] != $read} {
        fail "$database declares [lindex $declared 1] components, $read were read"
    }
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        fail "time unit is [sta::unit_scale time] s, not 1 ps"
    }

    # -------------------------------------------------------------------------
    # Parasitics and constraints
    # -------------------------------------------------------------------------

    # The parasitics are read before the constraints, whose port budgets
    # count from the built tree, and again after them.
    proc load_parasitics {} {
        variable spef
        if {$spef ne ""} {
            read_spef $spef
        } else {
            source [need RC_TCL]
            estimate_parasitics -placement
        }
    }
    # A placed layout has no tree yet, so its clocks stay ideal (IDEAL=1)
    set ideal [setting IDEAL 0]
    load_parasitics
    set ::clock_tree_built [expr {!$ideal}]
    if {[catch {uplevel #0 [list source $sdc]} message]} { fail "$sdc: $message" }
    if {!$ideal} { set_propagated_clock [all_clocks] }
    set_operating_conditions -analysis_type on_chip_variation
    load_parasitics

    # -------------------------------------------------------------------------
    # Classes
    # -------------------------------------------------------------------------

    # Each class is the first whose start and end patterns both match the
    # path. Names are those of the flat netlist. Paths from a macro's output
    # pin form a class of their own whatever their end.
    set class_rules {
        axi_ready       {axi_awready axi_wready}       {*}
        reset_tree      {*u_reset_sync_*}              {*}
        e1_dictionary   {*}                            {*u_encoder_*.pointer* *u_encoder_*.u_entry_gate* *u_encoder_*.entry_valid*
                                                        *u_encoder_*.hit_e2* *u_encoder_*.hit_index_e2*}
        e1_delta        {*}                            {*u_encoder_*.delta_e2* *u_encoder_*.base*}
        p1_offset_loop  {*}                            {*u_packer.append_position* *u_packer.*_p2*}
        p3_rotation     {*}                            {*u_packer.rotated_p4*}
        p2_compaction   {*}                            {*u_packer.group_p3*}
        p4_merge        {*}                            {*u_packer.window* *u_packer.*_p5*}
        p5_write_loop   {*}                            {*u_packer.write_position* *u_packer.backlog_* *u_packer.fifo_write_*}
        e2_code_select  {*}                            {*u_encoder_*.payload_e3* *u_encoder_*.kind_e3* *u_encoder_*.code*}
        timestamps      {*}                            {*u_trace_in.record_time* *u_trace_in.history_time* *u_trace_in.live_remaining*
                                                        *u_trace_in.timestamp*}
    }

    proc classify {start_pin end_name} {
        variable class_rules
        set start [get_full_name $start_pin]
        if {![$start_pin is_top_level_port]} {
            set master [[sta::sta_to_db_inst [$start_pin instance]] getMaster]
            if {[$master isBlock]} { return macro_read }
        }
        foreach {class starts ends} $class_rules {
            set start_hit 0
            foreach pattern $starts { if {[string match $pattern $start]} { set start_hit 1 } }
            set end_hit 0
            foreach pattern $ends { if {[string match $pattern $end_name]} { set end_hit 1 } }
            if {$start_hit && $end_hit} { return $class }
        }
        return other
    }

    # -------------------------------------------------------------------------
    # Ends
    # -------------------------------------------------------------------------

    proc clock_name {clock} {
        if {$clock in {"" NULL}} { return "" }
        return [get_name $clock]
    }

    set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
                  -slack_max $bound]
    set counts {}
    set worst {}
    set channel [open $output w]
    puts $channel [join {slack_ps class endpoint startpoint launch_clock capture_clock} \t]
    foreach end $ends {
        set end_name [get_full_name [$end pin]]
        set start_pin [get_property $end startpoint]
        set start_name [get_full_name $start_pin]
        set class [classify $start_pin $end_name]
        set slack [sta::time_sta_ui [$end slack]]
        dict incr counts $class
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start_name $end_name $start_pin [$end pin]]
        }
        puts $channel [join [list [format %.1f $slack] $class $end_name $start_name \
            [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]] \t]
    }
    close $channel

    puts "setup_classes: database $database, mode $mode, constraints $sdc, [expr {$ideal ? "ideal" : "propagated"}] clocks"
    foreach clock [all_clocks] {
        puts [format "setup_classes: clock %-9s period %s ps" [get_name $clock] [get_property $clock period]]
    }
    set unchecked 0
    set checked {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        if {![[$end pin] is_top_level_port]} { dict set checked [get_full_name [[$end pin] instance]] 1 }
    }
    set channel [open $output.unchecked w]
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $checked [get_full_name [$pin instance]]]} {
            incr unchecked
            puts $channel [get_full_name [$pin instance]]
        }
    }
    close $channel
    if {$unchecked > [setting UNCHECKED_MAX 0]} { fail "$unchecked registers without a setup check (listed in $output.unchecked)" }
    puts "setup_classes: $unchecked registers without a setup check"
    puts "setup_classes: [llength $ends] ends under [format %.1f $bound] ps, [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps worst"
    dict for {class count} $counts {
        lassign [dict get $worst $class] slack start end start_pin end_pin
        puts [format "setup_classes:   %-15s %6d ends  worst %7.1f ps  %s -> %s" $class $count $slack $start $end]
    }

    # The worst path of each class in full
    set channel [open $output.paths w]
    dict for {class worst_path} $worst {
        lassign $worst_path slack start end start_pin end_pin
        sta::redirect_string_begin
        report_checks -path_delay max -from $start_pin -to $end_pin \
            -fields {fanout capacitance slew} -digits 1
        puts $channel "=== $class"
        puts $channel [sta::redirect_string_end]
    }
    close $channel
}
