# Misty-DC pin table for the integration notes
# Usage: tclsh scripts/pin_table.tcl PINS_CSV
# Prints one row a port (a bus on one row) in the order of the pin table: edge, layers, count and the span along
# the edge in um (x on north and south, y on east and west).
lassign $argv path
set channel [open $path]
set lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

# group the bits of each port
set order {}
set ports [dict create]
foreach line $lines {
    lassign [split $line ,] name edge layer x y
    regsub {\[[0-9]+\]$} $name {} port
    set along [expr {$edge in {north south} ? $x : $y}]
    if {![dict exists $ports $port]} {
        lappend order $port
        dict set ports $port [dict create edge $edge layers {} count 0 low $along high $along]
    }
    dict with ports $port {
        if {$layer ni $layers} {
            lappend layers $layer
        }
        incr count
        set low [expr {min($low, $along)}]
        set high [expr {max($high, $along)}]
    }
}

# print the table
set rule [string repeat = 20]
set format "%-20s %-6s %-10s %5s %-20s"
puts [string trimright [format $format $rule ====== ========== ===== ====================]]
puts [string trimright [format $format Port Edge Layers Pins "Span (um)"]]
puts [string trimright [format $format $rule ====== ========== ===== ====================]]
foreach port $order {
    dict with ports $port {
        if {$count == 1} {
            set span [format %.2f $low]
        } else {
            set span [format "%.2f to %.2f" $low $high]
        }
        puts [string trimright [format $format "``$port``" $edge [join [lsort $layers] ,] $count $span]]
    }
}
puts [string trimright [format $format $rule ====== ========== ===== ====================]]
