# ----------------------------------------------------------------------------
# empty_sites.tcl
# Counts row sites that no cell covers
# ----------------------------------------------------------------------------

if {[catch {
    read_db $::env(DATABASE)
} message]} {
    puts "empty_sites: FAIL: cannot read $::env(DATABASE): $message"
    exit 1
}

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Cell spans by row
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Gaps in each row
set rows  0
set empty 0
set gaps  {}
foreach row [$block getRows] {
    incr rows
    set box  [$row getBBox]
    set step [[$row getSite] getWidth]
    set cells {}
    if {[dict exists $spans [$box yMin]]} { set cells [dict get $spans [$box yMin]] }
    set reach [$box xMin]
    foreach cell [concat [lsort -integer -index 0 $cells] [list [list [$box xMax] [$box xMax]]]] {
        lassign $cell west east
        if {$west > $reach && $reach < [$box xMax]} {
            set sites [expr {(min($west, [$box xMax]) - $reach) / $step}]
            incr empty $sites
            lappend gaps [format "%d sites at x %.3f, y %.3f um" $sites \
                [expr {$reach / double($unit)}] [expr {[$box yMin] / double($unit)}]]
        }
        set reach [expr {max($reach, $east)}]
    }
}

if {$rows == 0} {
    puts "empty_sites: FAIL: the database has no rows"
    exit 1
}
foreach gap [lrange $gaps 0 9] { puts "empty_sites: $gap" }
if {$empty > 0} {
    puts "empty_sites: FAIL: $empty empty sites in [llength $gaps] gaps over $rows rows"
    exit 1
}
puts "empty_sites: PASS: every site of $rows rows is covered"
