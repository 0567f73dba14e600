# Misty-DC pin order
# Usage: PINS_ODB=DB PINS_CSV=FILE openroad -exit scripts/pin_order.tcl
# Each signal pin gives its edge, layer and the middle of its shape on the die edge, in um. Pins are listed by
# edge (north, east, south, west), north and south from west to east, east and west from north to south.
read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# place each signal pin on its edge
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin_order: $name has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    set gaps [dict create \
        north [expr {[$die yMax] - [$box yMax]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    if {[dict get $gaps $edge] != 0} {
        error "pin_order: $name lies [expr {[dict get $gaps $edge] / double($dbu)}] um inside the $edge edge"
    }
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        north { set x $middle_x; set y [$die yMax]; set along $middle_x }
        south { set x $middle_x; set y [$die yMin]; set along $middle_x }
        east { set x [$die xMax]; set y $middle_y; set along [expr {-$middle_y}] }
        west { set x [$die xMin]; set y $middle_y; set along [expr {-$middle_y}] }
    }
    lappend rows [list $edge $along $name [[$box getTechLayer] getName] $x $y]
}

# write the table by edge
set channel [open $::env(PINS_CSV) w]
puts $channel "pin,edge,layer,x,y"
foreach edge {north east south west} {
    set on_edge [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    foreach row $on_edge {
        lassign $row edge along name layer x y
        puts $channel [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts "pin_order: $edge [llength $on_edge] pins"
}
close $channel
puts "pin_order: [llength $rows] pins of [$block getName] written to $::env(PINS_CSV)"
