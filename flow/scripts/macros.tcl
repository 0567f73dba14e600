# Misty-DC macro placement and routing channels
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]

# place each SRAM by the hierarchy of its instance
# Every macro turns its read port (dout1, 32 bits, on the top edge at R0) toward the band: MX in the north row, R0
# in the south row. The write port (din0 and wmask0, bottom edge at R0) then faces the edge channel, where a plane's
# three macros share one write bus. The CLUTs stand at R0 on the band's south edge, reading toward the strip above.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_line_buffer0/u_ram([0-2])/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $north_x $index] $north_bottom] -orientation MX -exact
    } elseif {[regexp {^u_line_buffer1/u_ram([0-2])/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $south_x $index] $south_bottom] -orientation R0 -exact
    } elseif {[regexp {^u_clut([01])/u_ram/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $clut_x $index] $clut_bottom] -orientation R0 -exact
    } else {
        error "macros: no place for $name"
    }
    $inst setPlacementStatus FIRM
}

# hard placement blockages over the routing channels
# The tap script also removes their rows, so that no cell, tap or rail takes their tracks.
foreach box $routing_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 0.01 && $y1 - $y0 > 0.01} {
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}
puts [format "macros: band %.2f um high, CLUT strip %.2f um, east row end %.2f um in revision B, %d routing channels" \
    [expr {$band_top - $band_bottom}] $strip_height [expr {$revision_b_core_x1 - $row_east_x0}] [llength $routing_boxes]]
