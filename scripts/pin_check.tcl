# Misty-DC pin order between revisions
# Usage: tclsh scripts/pin_check.tcl BASE_CSV B_CSV
# Revision B keeps every north and west pin where the base has it, has no north pin in the eastmost 5% of its
# north edge, and keeps the base's order of the east pins on its own east edge.
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "pin_check: FAIL: $message"
}

# read one revision's pin table
proc read_pins {path} {
    if {![file readable $path]} {
        puts "pin_check: FAIL: cannot read $path"
        exit 1
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "pin,edge,layer,x,y"} {
        puts "pin_check: FAIL: $path does not start with the header pin,edge,layer,x,y"
        exit 1
    }
    set pins [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line ,]
        lassign $fields name edge layer x y
        if {[llength $fields] != 5 || $edge ni {north east south west}
            || ![string is double -strict $x] || ![string is double -strict $y]} {
            puts "pin_check: FAIL: $path line $number cannot be read: $line"
            exit 1
        }
        if {[dict exists $pins $name]} {
            puts "pin_check: FAIL: $path lists $name twice"
            exit 1
        }
        dict set pins $name [list $edge $layer $x $y]
    }
    puts "pin_check: [dict size $pins] pins in $path"
    return $pins
}

# names on one edge, from north to south or from west to east
proc on_edge {pins edge} {
    set rows {}
    dict for {name pin} $pins {
        lassign $pin pin_edge layer x y
        if {$pin_edge eq $edge} {
            lappend rows [list $name [expr {$edge in {north south} ? $x : -$y}]]
        }
    }
    return [lmap row [lsort -real -index 1 $rows] {lindex $row 0}]
}

# edge of the die from the pins on it
proc edge_position {pins edge} {
    set positions [lsort -unique -real [lmap name [on_edge $pins $edge] {
        lindex [dict get $pins $name] [expr {$edge in {east west} ? 2 : 3}]
    }]]
    if {[llength $positions] != 1} {
        puts "pin_check: FAIL: the $edge pins do not lie on one edge ([llength $positions] positions)"
        exit 1
    }
    return [lindex $positions 0]
}

if {$argc != 2} {
    puts "usage: tclsh scripts/pin_check.tcl BASE_CSV B_CSV"
    exit 2
}
lassign $argv base_path b_path
set base [read_pins $base_path]
set revision_b [read_pins $b_path]

# same pins in both revisions
foreach name [dict keys $base] {
    if {![dict exists $revision_b $name]} {
        fail "$name is missing in revision B"
    }
}
foreach name [dict keys $revision_b] {
    if {![dict exists $base $name]} {
        fail "$name is in revision B only"
    }
}

# north and west pins in the same place
set kept 0
foreach edge {north west} {
    foreach name [on_edge $base $edge] {
        if {![dict exists $revision_b $name]} {
            continue
        }
        lassign [dict get $base $name] base_edge base_layer base_x base_y
        lassign [dict get $revision_b $name] b_edge b_layer b_x b_y
        if {$b_edge ne $base_edge || $b_layer ne $base_layer || abs($b_x - $base_x) > 0.0005 || abs($b_y - $base_y) > 0.0005} {
            fail "$name moved from $base_edge $base_layer ($base_x, $base_y) to $b_edge $b_layer ($b_x, $b_y)"
        } else {
            incr kept
        }
    }
}
puts "pin_check: $kept north and west pins keep their place"

# north pins clear of the eastmost 5% of revision B's north edge
set west_x [edge_position $revision_b west]
set east_x [edge_position $revision_b east]
set limit [expr {$east_x - 0.05 * ($east_x - $west_x)}]
set north [on_edge $revision_b north]
set last [lindex $north end]
foreach name $north {
    set x [lindex [dict get $revision_b $name] 2]
    if {$x > $limit} {
        fail "$name lies at x = $x um, in the eastmost 5% of revision B's north edge (east of $limit um)"
    }
}
if {[llength $north]} {
    puts [format "pin_check: eastmost north pin %s at %.3f um, limit %.3f um" $last [lindex [dict get $revision_b $last] 2] $limit]
}

# east pins in the same order
set base_east [on_edge $base east]
set b_east [on_edge $revision_b east]
if {$base_east ne $b_east} {
    set index 0
    while {[lindex $base_east $index] eq [lindex $b_east $index]} {
        incr index
    }
    fail "east pin [expr {$index + 1}] (from north) is [lindex $base_east $index] in the base and [lindex $b_east $index] in revision B"
} else {
    puts "pin_check: [llength $b_east] east pins in the same order on revision B's edge at x = $east_x um"
}

if {$failures} {
    puts "pin_check: FAIL ($failures)"
    exit 1
}
puts "pin_check: PASS"
