# ----------------------------------------------------------------------------
# eco2_marks.tcl
# Dont-touch marks of the release database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]

set marks [open $::env(MARKS) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $marks "cell [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $marks "net [$net getName]"
    }
}
close $marks
