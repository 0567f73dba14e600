# Misty-DC floorplan regions for the area and congestion reports
# Sourced after floorplan_plan.tcl. Each region is a list of boxes, and the first region that holds a point claims it.

set row_x1 [expr {[lindex $column_x 2] + $line_width}]
set mouth_depth 40.0
set floorplan_regions [dict create \
    "north channel" [list [list $core_x0 $north_top $core_x1 $core_y1]] \
    "AXI channel" [list [list [lindex $axi_window 0] $north_bottom [lindex $axi_window 1] $north_top]] \
    "north riser" [list [list $core_x0 $north_bottom [lindex $column_x 0] $north_top]] \
    "north row gap" [list [list [lindex $north_gap 0] $north_bottom [lindex $north_gap 1] $north_top]] \
    "north row, east end" [list [list $row_x1 $north_bottom $core_x1 $north_top]] \
    "north row macros" [list [list [lindex $column_x 0] $north_bottom $row_x1 $north_top]] \
    "AXI channel mouth" [list [list [lindex $axi_window 0] [expr {$band_top - $mouth_depth}] [lindex $axi_window 1] $band_top]] \
    "band, CLUT strip" [list [list $clut0_x $clut_top $clut_x1 $band_top]] \
    "band, CLUT channel" [list [list $clut0_x $band_bottom $clut_x1 $clut_bottom]] \
    "CLUT macros" [list [list $clut0_x $clut_bottom $clut_x1 $clut_top]] \
    "band, west of the CLUTs" [list [list $core_x0 $band_bottom $clut0_x $band_top]] \
    "band, east column" [list [list $clut_x1 $band_bottom $core_x1 $band_top]] \
    "south riser" [list [list $core_x0 $south_bottom [lindex $column_x 0] $south_top]] \
    "south row gaps" [list [list [lindex $axi_window 0] $south_bottom [lindex $axi_window 1] $south_top] \
        [list [lindex $north_gap 0] $south_bottom [lindex $north_gap 1] $south_top]] \
    "south row, east end" [list [list $row_x1 $south_bottom $core_x1 $south_top]] \
    "south row macros" [list [list [lindex $column_x 0] $south_bottom $row_x1 $south_top]] \
    "south channel" [list [list $core_x0 $core_y0 $core_x1 $south_bottom]]]

# name the region that holds a point, in um
proc region_of {x y} {
    global floorplan_regions
    dict for {name boxes} $floorplan_regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return $name
            }
        }
    }
    return elsewhere
}
