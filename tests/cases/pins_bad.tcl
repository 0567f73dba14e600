# Bad pin tables for the pin check
# Usage: tclsh tests/cases/pins_bad.tcl BASE_CSV B_CSV OUT_DIR
# Each case breaks one rule of scripts/pin_check.tcl in a copy of the good tables and writes OUT_DIR/CASE/base.csv
# and OUT_DIR/CASE/b.csv: moved (a west pin 2.72 um south in revision B), crowded (the eastmost north pin 20 um from
# revision B's east edge in both revisions) and swapped (the first two east pins exchanged in revision B).
lassign $argv base_path b_path out

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# index of the first or last row on an edge
proc find_row {lines edge {which first}} {
    set found [lsearch -all [lmap line $lines {lindex [split $line ,] 1}] $edge]
    if {![llength $found]} {
        error "pins_bad: no $edge pin"
    }
    return [expr {$which eq "first" ? [lindex $found 0] : [lindex $found end]}]
}

proc set_field {line index value} {
    join [lreplace [split $line ,] $index $index $value] ,
}

set base [read_lines $base_path]
set revision_b [read_lines $b_path]

# move a west pin in revision B
set row [find_row $revision_b west]
set y [lindex [split [lindex $revision_b $row] ,] 4]
set moved [lreplace $revision_b $row $row [set_field [lindex $revision_b $row] 4 [format %.3f [expr {$y - 2.72}]]]]
write_lines $out/moved/base.csv $base
write_lines $out/moved/b.csv $moved

# put the eastmost north pin near revision B's east edge, in both revisions
set east_x [lindex [split [lindex $revision_b [find_row $revision_b east]] ,] 3]
set x [format %.3f [expr {$east_x - 20.0}]]
set base_row [find_row $base north last]
set b_row [find_row $revision_b north last]
write_lines $out/crowded/base.csv [lreplace $base $base_row $base_row [set_field [lindex $base $base_row] 3 $x]]
write_lines $out/crowded/b.csv [lreplace $revision_b $b_row $b_row [set_field [lindex $revision_b $b_row] 3 $x]]

# exchange the first two east pins of revision B
set first [find_row $revision_b east]
set second [expr {$first + 1}]
set first_y [lindex [split [lindex $revision_b $first] ,] 4]
set second_y [lindex [split [lindex $revision_b $second] ,] 4]
set swapped [lreplace $revision_b $first $second \
    [set_field [lindex $revision_b $first] 4 $second_y] [set_field [lindex $revision_b $second] 4 $first_y]]
write_lines $out/swapped/base.csv $base
write_lines $out/swapped/b.csv $swapped

puts "pins_bad: cases moved, crowded and swapped in $out"
