# =============================================================================
# power_breakdown.tcl    Workload power by group and by unit
# =============================================================================

# The activity file is sourced at the global level, where it sets variables
# of its own, so this script keeps its state in a namespace.
namespace eval power_breakdown {

    proc fail {message} {
        puts "power_breakdown: FAIL: $message"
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

    proc plain {name} {
        return [string map {\\ {}} $name]
    }

    proc mw {watts} {
        return [format %.3f [expr {$watts * 1e3}]]
    }

    # The timer's activity property rounds the duty to three places, so the
    # figures are taken from the activity file where it has them.
    proc activity_of {pin} {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} { return [lrange $::so::activity($name) 0 1] }
        return [lrange [get_property $pin activity] 0 1]
    }

    proc value_or {values key default} {
        if {[dict exists $values $key]} { return [dict get $values $key] }
        return $default
    }

    # -------------------------------------------------------------------------
    # Settings
    # -------------------------------------------------------------------------

    # Names that the layout flow gives the cells it adds
    set hold_pattern         {^hold[0-9]+$}
    set repair_patterns      {^rebuffer[0-9]+$ ^load_slew[0-9]+$ ^wire[0-9]+$ ^split[0-9]+$
                              ^max_cap[0-9]+$ ^max_length[0-9]+$}
    set port_buffer_patterns {^input[0-9]+$ ^output[0-9]+$ ^scan_(in|out)_[0-9]+_buffer$}
    set clock_gate_masters   {ICG*}
    set spare_pattern        {^spare_}

    # Units whose cells make and select the clocks: both OCCs, the ring's
    # test clock mux and its scan clock gate
    set clock_control_units [setting CLOCK_CONTROL_UNITS {u_occ_* u_ring_clock_mux u_ring_scan_clock}]

    # Clock pin and enable of each port of the macros, for the estimate of
    # gating each macro clock with its port's enable
    set macro_enables [setting MACRO_ENABLES {
        fakeregfile_128x64 {wclk wen_in rclk ren_in}
        fakeram_256x64     {clk ce_in}
    }]

    # Share of pins that the activity must reach, as sign-off asks
    set annotated_minimum 95.0

    # Largest difference from sign-off's total that is taken as the same figure
    set total_tolerance_mw 0.01

    # -------------------------------------------------------------------------
    # Inputs
    # -------------------------------------------------------------------------

    set layout    [need LAYOUT]
    set spef      [need SPEF]
    set libs      [need LIBS]
    set activity  [need ACTIVITY]
    set ports_sdc [need PORTS_SDC]
    set clocks    [need CLOCKS]
    set macro_mw  [need MACRO_MW]
    set output    [need OUTPUT]
    set report    [setting SIGNOFF_REPORT ""]
    set lefs      [setting LEFS ""]

    set files [concat $layout $spef $libs $activity $ports_sdc $report]
    if {![string match *.odb $layout]} {
        if {$lefs eq ""} { fail "LEFS is not set for $layout" }
        lappend files {*}$lefs
    }
    foreach file $files {
        if {![file readable $file]} { fail "cannot read $file" }
    }
    if {[llength $clocks] % 2 || [llength $macro_mw] % 2} {
        fail "CLOCKS and MACRO_MW must be pairs of a name and a number"
    }
    file mkdir $output

    # -------------------------------------------------------------------------
    # Design
    # -------------------------------------------------------------------------

    foreach lib $libs { read_liberty $lib }

    if {[string match *.odb $layout]} {
        read_db $layout
    } else {
        foreach lef $lefs { read_lef $lef }
        read_def $layout
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { fail "no block in $layout" }

    # A component whose master is missing is dropped by the DEF reader with only a warning
    if {![string match *.odb $layout]} {
        set declared [exec grep -m1 -E {^COMPONENTS [0-9]+ ;} $layout]
        if {[lindex $declared 1] != [llength [$block getInsts]]} {
            fail "$layout declares [lindex $declared 1] components, [llength [$block getInsts]] were read"
        }
    }

    # The hierarchy divider of the parasitics is read from their header
    set handle [open $spef]
    set divider ""
    while {[gets $handle line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $handle
    if {$divider eq ""} { fail "$spef has no DIVIDER line" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /

    # Port drivers and loads are written in ns and pF
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    uplevel #0 [list source $ports_sdc]

    # Sign-off's activity file keeps its figures in its own namespace
    namespace eval ::so {}
    uplevel #0 [list source $activity]

    # -------------------------------------------------------------------------
    # Power of every instance
    # -------------------------------------------------------------------------

    set scene [sta::cmd_scene]
    foreach inst [sta::network_leaf_instances] {
        set power([plain [get_full_name $inst]]) [lrange [sta::instance_power $inst $scene] 0 2]
    }

    set pins 0
    set missing 0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] ne "user"} { incr missing }
        }
    }
    if {$pins == 0} { fail "no pin of a Liberty cell in $layout" }
    set annotated [expr {100.0 * ($pins - $missing) / $pins}]
    if {$annotated < $annotated_minimum} {
        fail [format "activity reaches %.1f%% of %d pins, under %.0f%%" $annotated $pins $annotated_minimum]
    }

    # -------------------------------------------------------------------------
    # Flops with only the clock moving
    # -------------------------------------------------------------------------

    # Every pin of a flop but its clock is held still at its own duty, and the
    # flop's internal power is computed again. That is the power of its clock
    # pin, and the rest of the flop's power is that of its data.
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [plain [get_full_name $pin]] 1
    }
    set registers [all_registers -cells]
    set held {}
    foreach inst $registers {
        set name [plain [get_full_name $inst]]
        set clock_rate($name) 0.0
        set output_rate($name) 0.0
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            lassign [activity_of $pin] density duty
            if {[dict exists $clock_pins [plain [get_full_name $pin]]]} {
                set clock_rate($name) $density
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set output_rate($name) [expr {max($output_rate($name), $density)}]
            }
            lappend held $pin $duty
        }
    }

    set macro_ports {}
    foreach inst [sta::network_leaf_instances] {
        set cell [get_property $inst ref_name]
        if {![dict exists $macro_enables $cell]} continue
        set name [plain [get_full_name $inst]]
        foreach {clock enable} [dict get $macro_enables $cell] {
            set clock_pin  [get_pins -quiet $name/$clock]
            set enable_pin [get_pins -quiet $name/$enable]
            if {$clock_pin eq "" || $enable_pin eq ""} { fail "$name: no pin $clock or $enable" }
            lassign [activity_of $clock_pin] clock_density clock_duty
            lassign [activity_of $enable_pin] enable_density enable_duty
            lappend macro_ports [list $inst $name $clock $enable $clock_pin $clock_density $clock_duty $enable_duty]
        }
    }

    # Each change of an activity makes the timer propagate them all again at
    # the next reading, so every reading comes before the first change.
    foreach {pin duty} $held {
        sta::set_power_pin_activity $pin 0 $duty
    }

    # Some data pins of the kit's flops have negative internal energies, so
    # a flop whose data barely moves can read a little under its clock pin.
    set over_count 0
    set over_sum 0.0
    foreach inst $registers {
        set name [plain [get_full_name $inst]]
        set clock_share($name) [lindex [sta::instance_power $inst $scene] 0]
        set over [expr {$clock_share($name) - [lindex $power($name) 0]}]
        if {$over > 0} {
            incr over_count
            set over_sum [expr {$over_sum + $over}]
        }
    }

    # -------------------------------------------------------------------------
    # Macro clocks gated by their enables
    # -------------------------------------------------------------------------

    # A gated clock pin keeps the edges of the cycles in which its enable is
    # high, which is the enable's duty. The estimate leaves out the gates. A
    # pin that already runs slower than every clock port is gated and kept.
    set port_rates {}
    foreach {port period} $clocks {
        lappend port_rates [lindex [activity_of [get_ports $port]] 0]
    }
    set gated_macros {}
    foreach port $macro_ports {
        lassign $port inst name clock enable clock_pin clock_density clock_duty enable_duty
        set free 0
        foreach rate $port_rates {
            if {$rate > 0 && abs($clock_density - $rate) <= 0.01 * $rate} { set free 1 }
        }
        if {$free} {
            sta::set_power_pin_activity $clock_pin [expr {$clock_density * $enable_duty}] $clock_duty
        }
        if {$name ni $gated_macros} { lappend gated_macros $name }
    }
    foreach port $macro_ports {
        lassign $port inst name
        if {![info exists gated_power($name)]} {
            set gated_power($name) [tcl::mathop::+ {*}[lrange [sta::instance_power $inst $scene] 0 2]]
        }
    }

    # -------------------------------------------------------------------------
    # Clock network
    # -------------------------------------------------------------------------

    # Every clock is declared at its port, and each cell whose output carries a
    # clock is part of the network. The timer's clocks do not change the power
    # above, which rests on the activity alone. Sign-off's macro views give
    # the read data a combinational arc from the read clock, so the macros'
    # arcs are disabled to keep the clocks from reaching their loads.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} { set_disable_timing [get_cells [$inst getName]] }
    }
    foreach {port period} $clocks {
        if {[get_ports -quiet $port] eq ""} { fail "clock port $port is not in $layout" }
        create_clock -name $port -period $period [get_ports $port]
    }
    set clock_cells {}
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} {
            dict set clock_cells [plain [get_full_name [$pin instance]]] 1
        }
    }

    # -------------------------------------------------------------------------
    # Groups
    # -------------------------------------------------------------------------

    # The deep-history part holds every unit below u_core.
    proc top_unit {name} {
        regsub {^u_core\.} $name {} name
        if {[regexp {^(u_[^.]+)\.} $name -> unit]} { return $unit }
        return ""
    }

    proc matches {name patterns} {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} { return 1 }
        }
        return 0
    }

    set register_names {}
    foreach inst $registers { dict set register_names [plain [get_full_name $inst]] 1 }

    set macro_kinds {}
    set macro_groups {}
    foreach inst [$block getInsts] {
        set name   [plain [$inst getName]]
        set master [$inst getMaster]
        set cell   [$master getName]
        set unit   [top_unit $name]
        if {![info exists library_of($cell)]} {
            set library_of($cell) [get_lib_cells -quiet */$cell]
            set passes_of($cell) [expr {$library_of($cell) ne "" && ([get_property $library_of($cell) is_buffer]
                                        || [get_property $library_of($cell) is_inverter])}]
            set signals_of($cell) 0
            set inputs_of($cell) 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {POWER GROUND}} continue
                incr signals_of($cell)
                incr inputs_of($cell) [expr {[$term getIoType] eq "INPUT"}]
            }
        }
        set library_cell $library_of($cell)
        set signals $signals_of($cell)
        set passes($name) $passes_of($cell)
        set control 0
        foreach pattern $clock_control_units {
            if {[string match $pattern $unit]} { set control 1 }
        }

        if {[$master getType] eq "BLOCK"} {
            if {![dict exists $macro_mw $cell]} { fail "$name: no allowance in MACRO_MW for macro $cell" }
            if {$library_cell eq ""} { fail "$name: no Liberty cell for macro $cell" }
            set kind [regsub {_[0-9]+$} $unit {}]
            set group "macro $cell, $kind"
            dict incr macro_kinds $cell
            if {$group ni $macro_groups} { lappend macro_groups $group }
        } elseif {$signals == 0} {
            set group "fill, decap and tap"
        } elseif {$library_cell eq ""} {
            fail "$name: no Liberty cell $cell"
        } elseif {[regexp $spare_pattern $name]} {
            set group "spare cells"
            set unit "spare cells"
        } elseif {$control} {
            set group "OCC and clock muxes"
        } elseif {[dict exists $clock_cells $name]} {
            if {$passes_of($cell)} {
                set group "clock tree buffers"
            } elseif {[string match $clock_gate_masters $cell]} {
                set group "clock gates"
            } else {
                fail "$name: $cell carries a clock and is no buffer, inverter or clock gate"
            }
        } elseif {[dict exists $register_names $name]} {
            set group "flops"
        } elseif {[string match $clock_gate_masters $cell]} {
            fail "$name: clock gate $cell carries no clock"
        } elseif {[regexp $hold_pattern $name]} {
            if {![get_property $library_cell is_buffer]} { fail "$name: hold cell $cell is no buffer" }
            set group "hold buffers"
        } elseif {$inputs_of($cell) == 0} {
            set group "tie cells"
        } elseif {[matches $name $repair_patterns]} {
            set group "repair buffers"
        } elseif {[matches $name $port_buffer_patterns]} {
            set group "port buffers"
        } else {
            set group "logic gates"
        }

        if {![info exists power($name)]} { fail "$name: no power from the timer" }
        set group_of($name) $group
        set master_of($name) $cell
        set unit_of($name) $unit
        set instances($name) $inst
    }

    # -------------------------------------------------------------------------
    # Units
    # -------------------------------------------------------------------------

    # Cells with a flat name take the unit that most of their loads belong
    # to, from the loads back to the drivers, and a cell that drives only
    # ports takes that of its drivers. A tie cell on a port alone is left at
    # the top level. The clock tree is shared and stays a row of its own.
    set pending {}
    foreach {name inst} [array get instances] {
        switch -- $group_of($name) {
            "clock tree buffers"  { set unit_of($name) "clock tree" }
            "fill, decap and tap" { set unit_of($name) "" }
        }
        if {$unit_of($name) eq "" && $group_of($name) ne "fill, decap and tap"} {
            lappend pending $name
        }
        set loads($name) {}
        set drivers($name) {}
    }
    foreach {name inst} [array get instances] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0} { set drives_port($name) 1 }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set sink [plain [[$load getInst] getName]]
                lappend loads($name) $sink
                lappend drivers($sink) $name
            }
        }
    }

    set waiting {}
    foreach name $pending {
        set count 0
        foreach sink $loads($name) {
            if {$unit_of($sink) eq ""} { incr count }
        }
        dict set waiting $name $count
    }
    set queue [dict keys [dict filter $waiting value 0]]
    set resolved 0
    while {[llength $queue] > 0} {
        set next {}
        foreach name $queue {
            set votes {}
            foreach sink $loads($name) {
                if {$unit_of($sink) ni {"" "?" "clock tree"}} { dict incr votes $unit_of($sink) }
            }
            if {[dict size $votes] > 0} {
                set unit_of($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
            } else {
                set unit_of($name) "?"
            }
            incr resolved
            foreach source $drivers($name) {
                if {![dict exists $waiting $source]} continue
                dict incr waiting $source -1
                if {[dict get $waiting $source] == 0} { lappend next $source }
            }
        }
        set queue $next
    }
    if {$resolved != [llength $pending]} {
        fail "[expr {[llength $pending] - $resolved}] cells lie on loops of flat-named cells"
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $pending {
            if {$unit_of($name) ne "?"} continue
            set votes {}
            foreach source $drivers($name) {
                if {$unit_of($source) ni {"" "?" "clock tree"}} { dict incr votes $unit_of($source) }
            }
            if {[dict size $votes] > 0} {
                set unit_of($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
                set changed 1
            }
        }
    }
    foreach name $pending {
        if {$unit_of($name) ne "?"} continue
        if {![info exists drives_port($name)]} { fail "$name: no unit among its loads or drivers" }
        set unit_of($name) "top level"
    }

    # -------------------------------------------------------------------------
    # Sums
    # -------------------------------------------------------------------------

    proc add {table key column watts} {
        upvar $table sums
        if {![info exists sums($key,$column)]} { set sums($key,$column) 0 }
        set sums($key,$column) [expr {$sums($key,$column) + $watts}]
    }

    set total 0.0
    set units {}
    foreach name [lsort [array names instances]] {
        lassign $power($name) internal switching leakage
        set group $group_of($name)
        set unit  $unit_of($name)
        set total [expr {$total + $internal + $switching + $leakage}]
        if {$group eq "flops"} {
            set clock $clock_share($name)
            add group_sum "flop clock pins" internal  $clock
            add group_sum "flop clock pins" switching 0.0
            add group_sum "flop clock pins" leakage   0.0
            add group_sum "flop clock pins" cells     0
            add group_sum "registers" internal  [expr {$internal - $clock}]
            add group_sum "registers" switching $switching
            add group_sum "registers" leakage   $leakage
            add group_sum "registers" cells     1
            add unit_sum $unit "clock pins" $clock
            add unit_sum $unit "registers" [expr {$internal + $switching + $leakage - $clock}]
        } else {
            add group_sum $group internal  $internal
            add group_sum $group switching $switching
            add group_sum $group leakage   $leakage
            add group_sum $group cells     1
            if {[string match "macro *" $group]} {
                set column macros
            } elseif {$group eq "hold buffers"} {
                set column hold
            } else {
                set column other
            }
            if {$unit ne ""} { add unit_sum $unit $column [expr {$internal + $switching + $leakage}] }
        }
        if {$unit ne ""} { add unit_sum $unit cells 1 }
        if {$unit ne "" && $unit ni $units} { lappend units $unit }
    }

    set allowance 0.0
    set allowance_cells 0
    dict for {cell count} $macro_kinds {
        set allowance [expr {$allowance + $count * [dict get $macro_mw $cell] * 1e-3}]
        incr allowance_cells $count
    }
    set total [expr {$total + $allowance}]
    set "group_sum(macro allowance,internal)"  $allowance
    set "group_sum(macro allowance,switching)" 0.0
    set "group_sum(macro allowance,leakage)"   0.0
    set "group_sum(macro allowance,cells)"     0

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------

    set lines {}
    lappend lines "power_breakdown: layout $layout"
    lappend lines "power_breakdown: activity $activity"
    lappend lines [format "power_breakdown: activity on %.1f%% of %d pins" $annotated $pins]
    lappend lines ""

    set group_order [lsort $macro_groups]
    lappend group_order "macro allowance" "clock tree buffers" "clock gates" "OCC and clock muxes" \
        "flop clock pins" "registers" "logic gates" "repair buffers" "port buffers" "tie cells" \
        "hold buffers" "spare cells" "fill, decap and tap"

    lappend lines [format "%-40s %7s %9s %9s %9s %9s %7s" group cells internal switching leakage total share]
    set check 0.0
    set table [open [file join $output groups.tsv] w]
    puts $table "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
    foreach row $group_order {
        if {![info exists group_sum($row,cells)]} continue
        set sum [expr {$group_sum($row,internal) + $group_sum($row,switching) + $group_sum($row,leakage)}]
        set check [expr {$check + $sum}]
        set cells $group_sum($row,cells)
        set parts [list [mw $group_sum($row,internal)] [mw $group_sum($row,switching)] [mw $group_sum($row,leakage)]]
        if {$row eq "flop clock pins"} { set cells "" }
        if {$row eq "macro allowance"} {
            set cells $allowance_cells
            set parts {"" "" ""}
        }
        lappend lines [format "%-40s %7s %9s %9s %9s %9s %6.1f%%" $row $cells {*}$parts [mw $sum] \
            [expr {100.0 * $sum / $total}]]
        puts $table [join [list $row $cells {*}$parts [mw $sum]] \t]
    }
    close $table
    if {abs($check - $total) > 1e-9} { fail "the groups add up to [mw $check] mW, the instances to [mw $total] mW" }
    lappend lines [format "%-40s %7s %9s %9s %9s %9s" total "" "" "" "" [mw $total]]
    lappend lines ""

    lappend lines [format "%-20s %7s %9s %9s %9s %9s %9s %9s" unit cells macros "clock pins" registers \
        "logic" hold total]
    set table [open [file join $output units.tsv] w]
    puts $table "unit\tcells\tmacros_mw\tclock_pins_mw\tregisters_mw\tlogic_mw\thold_mw\ttotal_mw"
    foreach row [lsort $units] {
        set values {}
        set sum 0.0
        foreach column {macros "clock pins" registers other hold} {
            if {![info exists unit_sum($row,$column)]} { set unit_sum($row,$column) 0.0 }
            lappend values [mw $unit_sum($row,$column)]
            set sum [expr {$sum + $unit_sum($row,$column)}]
        }
        lappend lines [format "%-20s %7d %9s %9s %9s %9s %9s %9s" $row $unit_sum($row,cells) {*}$values [mw $sum]]
        puts $table [join [list $row $unit_sum($row,cells) {*}$values [mw $sum]] \t]
    }
    lappend lines [format "%-20s %7d %9s %9s %9s %9s %9s %9s" "macro allowance" $allowance_cells [mw $allowance] \
        "" "" "" "" [mw $allowance]]
    puts $table [join [list "macro allowance" $allowance_cells [mw $allowance] 0.000 0.000 0.000 0.000 [mw $allowance]] \t]
    close $table
    lappend lines ""

    # Register groups by name without the bit index, largest clock pin power first
    set stems {}
    foreach name [dict keys $register_names] {
        if {$group_of($name) ne "flops"} continue
        if {![regexp {^(.*)\$_([A-Z]+)_[A-Z0-9]*_$} $name -> base kind]} {
            set base $name
            set kind ""
        }
        set stem [regsub {\[[0-9]+\]$} $base {}]
        if {![info exists stem_bits($stem)]} {
            lappend stems $stem
            set stem_enable($stem) [expr {$kind eq "" ? "?" : ([string match *E $kind] ? "yes" : "no")}]
            set stem_bits($stem)        0
            set stem_clock($stem)       0.0
            set stem_data($stem)        0.0
            set stem_clock_rate($stem)  0.0
            set stem_output_rate($stem) 0.0
        }
        incr stem_bits($stem)
        set stem_clock($stem)       [expr {$stem_clock($stem) + $clock_share($name)}]
        set stem_data($stem)        [expr {$stem_data($stem) + [tcl::mathop::+ {*}$power($name)] - $clock_share($name)}]
        set stem_clock_rate($stem)  [expr {$stem_clock_rate($stem) + $clock_rate($name)}]
        set stem_output_rate($stem) [expr {$stem_output_rate($stem) + $output_rate($name)}]
    }
    set table [open [file join $output registers.tsv] w]
    puts $table "register\tbits\tenable\tclock_ghz\toutput_toggles_per_cycle\tclock_pins_mw\tdata_mw"
    set ranked [lsort -real -decreasing -index 1 [lmap stem $stems {list $stem $stem_clock($stem)}]]
    lappend lines [format "%-48s %5s %6s %9s %9s %9s %9s" register bits enable "clock GHz" toggles "clock pins" data]
    set shown 0
    foreach entry $ranked {
        set stem [lindex $entry 0]
        set clock_ghz [expr {$stem_clock_rate($stem) / $stem_bits($stem) / 2e9}]
        set toggles [expr {$stem_clock_rate($stem) > 0 ? 2.0 * $stem_output_rate($stem) / $stem_clock_rate($stem) : 0.0}]
        set row [list $stem $stem_bits($stem) $stem_enable($stem) [format %.3f $clock_ghz] [format %.4f $toggles] \
            [mw $stem_clock($stem)] [mw $stem_data($stem)]]
        puts $table [join $row \t]
        if {[incr shown] <= 25} { lappend lines [format "%-48s %5d %6s %9s %9s %9s %9s" {*}$row] }
    }
    close $table
    lappend lines ""

    # Hold buffers by the pin at the end of their chain, through the buffers
    # and inverters that follow them
    proc end_classes {name} {
        variable end_memo
        variable group_of
        variable instances
        variable register_names
        variable passes
        if {[info exists end_memo($name)]} { return $end_memo($name) }
        set classes {}
        set inst $instances($name)
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]] > 0} { dict set classes "output port" 1 }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set sink [plain [[$load getInst] getName]]
                set pin [[$load getMTerm] getName]
                if {$passes($sink) && ![string match "clock *" $group_of($sink)]} {
                    foreach class [end_classes $sink] { dict set classes $class 1 }
                } elseif {[string match "macro *" $group_of($sink)]} {
                    dict set classes "macro input" 1
                } elseif {[dict exists $register_names $sink]} {
                    dict set classes "flop $pin" 1
                } elseif {$group_of($sink) eq "clock gates"} {
                    dict set classes "clock gate $pin" 1
                } else {
                    dict set classes "logic" 1
                }
            }
        }
        set end_memo($name) [lsort [dict keys $classes]]
        return $end_memo($name)
    }
    set hold_classes {}
    set hold_power {}
    foreach name [array names instances] {
        if {$group_of($name) ne "hold buffers"} continue
        set class [join [end_classes $name] " and "]
        dict incr hold_classes $class
        dict set hold_power $class [expr {[value_or $hold_power $class 0.0] + [tcl::mathop::+ {*}$power($name)]}]
    }
    lappend lines [format "%-36s %7s %9s" "hold buffers, end of chain" cells total]
    set table [open [file join $output hold.tsv] w]
    puts $table "end\tcells\ttotal_mw"
    foreach class [lsort [dict keys $hold_classes]] {
        lappend lines [format "%-36s %7d %9s" $class [dict get $hold_classes $class] [mw [dict get $hold_power $class]]]
        puts $table [join [list $class [dict get $hold_classes $class] [mw [dict get $hold_power $class]]] \t]
    }
    close $table
    lappend lines ""

    lappend lines [format "%-40s %-14s %10s %14s %9s %9s %9s" "macro clocks gated by enable (estimate)" \
        enables "clock GHz" "enable duty" now gated saving]
    set table [open [file join $output macro_gating.tsv] w]
    puts $table "macro\tenables\tclock_ghz\tenable_duty\tnow_mw\tgated_mw\tsaving_mw"
    set saving 0.0
    foreach name $gated_macros {
        set enables {}
        set rates {}
        set duties {}
        foreach port $macro_ports {
            lassign $port inst macro clock enable clock_pin clock_density clock_duty enable_duty
            if {$macro ne $name} continue
            lappend enables $enable
            lappend rates [format %.2f [expr {$clock_density / 2e9}]]
            lappend duties [format %.4f $enable_duty]
        }
        set now [tcl::mathop::+ {*}$power($name)]
        set saving [expr {$saving + $now - $gated_power($name)}]
        set row [list $name [join $enables ,] [join $rates ,] [join $duties ,] [mw $now] [mw $gated_power($name)] \
            [mw [expr {$now - $gated_power($name)}]]]
        lappend lines [format "%-40s %-14s %10s %14s %9s %9s %9s" {*}$row]
        puts $table [join $row \t]
    }
    close $table
    lappend lines [format "%-40s %-14s %10s %14s %9s %9s %9s" total "" "" "" "" "" [mw $saving]]
    lappend lines ""

    set table [open [file join $output instances.tsv] w]
    puts $table "instance\tcell\tgroup\tunit\tinternal_mw\tswitching_mw\tleakage_mw\tclock_pin_mw"
    foreach name [lsort [array names instances]] {
        set clock [expr {[info exists clock_share($name)] ? $clock_share($name) : 0.0}]
        puts $table [join [list $name $master_of($name) $group_of($name) $unit_of($name) \
            {*}[lmap watts $power($name) {format %.6f [expr {$watts * 1e3}]}] [format %.6f [expr {$clock * 1e3}]]] \t]
    }
    close $table

    set clock_network 0.0
    foreach row {"clock tree buffers" "clock gates" "OCC and clock muxes"} {
        if {[info exists group_sum($row,cells)]} {
            set clock_network [expr {$clock_network + $group_sum($row,internal) + $group_sum($row,switching) + $group_sum($row,leakage)}]
        }
    }
    lappend lines "power_breakdown: total [mw $total] mW, of which [mw $allowance] mW is the macro allowance"
    lappend lines "power_breakdown: clock network without the flops' clock pins [mw $clock_network] mW"
    lappend lines [format "power_breakdown: %d flops read under their clock pins alone, by %.2e mW together" \
        $over_count [expr {$over_sum * 1e3}]]

    # -------------------------------------------------------------------------
    # Verdict
    # -------------------------------------------------------------------------

    if {$report ne ""} {
        package require json
        set handle [open $report]
        set figures [dict get [json::json2dict [read $handle]] figures]
        close $handle
        if {![dict exists $figures power_mw]} { fail "$report gives no power_mw" }
        set signoff_mw [dict get $figures power_mw]
        set difference [expr {$total * 1e3 - $signoff_mw}]
        lappend lines [format "power_breakdown: sign-off gives %.3f mW, the difference is %+.4f mW" $signoff_mw $difference]
        if {abs($difference) > $total_tolerance_mw} {
            foreach line $lines { puts $line }
            fail [format "the total differs from sign-off's by %+.4f mW" $difference]
        }
    }

    set handle [open [file join $output breakdown.txt] w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
    puts "power_breakdown: PASS"
}
