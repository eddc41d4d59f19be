# ----------------------------------------------------------------------------
# clock_paths.tcl
# Clock path and register domain queries on the database
# ----------------------------------------------------------------------------

namespace eval clock_paths {}

proc clock_paths::is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL)} [$master getName]
}

# Follows a clock port forward through buffers, inverters, muxes and the
# clock pins of clock gates. Returns a dict: path holds the cells passed
# through, registers the cells whose clock pins it reaches, and macro_pins
# the macro pins that it reaches.
proc clock_paths::reach {block port} {
    set path {}
    set registers {}
    set macro_pins {}
    set seen {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend macro_pins $iterm
                continue
            }
            if {[is_register $master]} {
                if {$pin eq "CLK"} { dict set registers [$inst getName] $inst }
                continue
            }
            if {[string match ICG* [$master getName]] && $pin ne "CLK"} continue
            dict set path [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    dict create path [dict values $path] registers [dict values $registers] macro_pins $macro_pins
}

# Domain of every register on the three functional trees, by name.
proc clock_paths::domains {block} {
    set domains {}
    foreach {port domain} {clk_trc trc clk_noc noc clk_ring ring} {
        foreach inst [dict get [reach $block $port] registers] {
            dict set domains [$inst getName] $domain
        }
    }
    return $domains
}

# Tree buffers below a clock net that drive registers directly.
proc clock_paths::downstream {block root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
            if {[is_register [$inst getMaster]]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} { dict set leaves [[$driver getInst] getName] [$driver getInst] }
                continue
            }
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    dict values $leaves
}
