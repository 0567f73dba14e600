# Misty-DC macro placement and channel blockages
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]

# place each SRAM by the hierarchy of its instance
# North row R0 puts plane 0's read port (dout1) on the north edge; south row MX puts plane 1's on the south edge.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_line_buffer0/u_ram([0-2])/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $north_x $index] $north_bottom] -orientation R0 -exact
    } elseif {[regexp {^u_line_buffer1/u_ram([0-2])/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $south_x $index] $south_bottom] -orientation MX -exact
    } elseif {[regexp {^u_clut([01])/u_ram/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $clut_x $index] $clut_bottom] -orientation R0 -exact
    } else {
        error "macros: no place for $name"
    }
    $inst setPlacementStatus FIRM
}

# soft blockages over the mouths of the row gaps and of the gap between the CLUTs
# Without them the placer packs the mouths with logic and the nets along the gaps overflow there. The north gap's
# north mouth is left open for plane 0's read select.
set mouth_width 15.0
set mouth_depth 20.0
set mouths {}
lassign $north_gap gap_x0 gap_x1
lappend mouths [list $gap_x0 $gap_x1 [expr {$north_bottom - $mouth_depth}] $north_bottom]
foreach x [lrange $south_x 1 end] {
    lappend mouths [list [expr {$x - $row_gap}] $x [expr {$south_bottom - $mouth_depth}] $south_bottom]
    lappend mouths [list [expr {$x - $row_gap}] $x $south_top [expr {$south_top + $mouth_depth}]]
}
set clut_gap_x1 [lindex $clut_x 1]
set clut_gap_x0 [expr {$clut_gap_x1 - $row_gap}]
lappend mouths [list $clut_gap_x0 $clut_gap_x1 [expr {$clut_bottom - $mouth_depth}] $clut_bottom]
lappend mouths [list $clut_gap_x0 $clut_gap_x1 $clut_top [expr {$clut_top + $mouth_depth}]]
foreach mouth $mouths {
    lassign $mouth x0 x1 y0 y1
    create_blockage -region [list [expr {$x0 - $mouth_width}] $y0 [expr {$x1 + $mouth_width}] $y1] -soft
}
