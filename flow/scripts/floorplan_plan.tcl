# Misty-DC floorplan geometry
# Sourced by the pin, macro, tap and region scripts and by the floorplan check. All lengths in um.

set plan_block [ord::get_db_block]
set plan_dbu [expr {double([$plan_block getDbUnitsPerMicron])}]
set plan_core [$plan_block getCoreArea]
set core_x0 [expr {[$plan_core xMin] / $plan_dbu}]
set core_y0 [expr {[$plan_core yMin] / $plan_dbu}]
set core_x1 [expr {[$plan_core xMax] / $plan_dbu}]
set core_y1 [expr {[$plan_core yMax] / $plan_dbu}]
set plan_die [$plan_block getDieArea]
set die_x1 [expr {[$plan_die xMax] / $plan_dbu}]
set die_y1 [expr {[$plan_die yMax] / $plan_dbu}]

# macro sizes
set line_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set clut_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set line_width [expr {[$line_master getWidth] / $plan_dbu}]
set line_height [expr {[$line_master getHeight] / $plan_dbu}]
set clut_width [expr {[$clut_master getWidth] / $plan_dbu}]
set clut_height [expr {[$clut_master getHeight] / $plan_dbu}]

# channels, in whole sites (0.46 um)
set edge_channel 25.0
set axi_channel 90.16
set row_gap 11.04

# power straps, measured from the core's lower-left corner
set strap_width 1.6
set met4_strap_pitch 27.14
set met4_strap_offset 13.57
set met5_strap_pitch 27.2
set met5_strap_offset 13.6

# revision B keeps everything west of its east edge
# The outline script keeps B's core width, derived from the synthesized area, in the database.
set plan_width_b [odb::dbDoubleProperty_find $plan_block misty_core_width_b]
if {$plan_width_b eq "NULL"} {
    error "floorplan_plan: the database has no revision-B width; run the floorplan with flow/scripts/outline.tcl"
}
set revision_b_core_x1 [expr {$core_x0 + [$plan_width_b getValue]}]

# east column in revision B, east of the CLUTs: mixer, output FIFO and timing generator
set east_column 210.0

# snap an SRAM top edge to 0.8 um above a multiple of 6.9 um, where its pins route well
proc sram_top_on_grid {y} {
    return [expr {round(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}

# rows from south to north
set south_top [sram_top_on_grid [expr {$core_y0 + $edge_channel + $line_height}]]
set south_bottom [expr {$south_top - $line_height}]
set north_top [sram_top_on_grid [expr {$core_y1 - $edge_channel}]]
set north_bottom [expr {$north_top - $line_height}]
set band_bottom $south_top
set band_top $north_bottom

# north row: plane 0, AXI channel between the first and second macro
# The third macro is flush with revision B's east edge, so the gap in front of it takes all the width that B leaves.
set north_x [list $core_x0 \
    [expr {$core_x0 + $line_width + $axi_channel}] \
    [expr {$revision_b_core_x1 - $line_width}]]
set axi_window [list [expr {$core_x0 + $line_width}] [expr {$core_x0 + $line_width + $axi_channel}]]
set north_gap [list [expr {[lindex $north_x 1] + $line_width}] [lindex $north_x 2]]

# south row: plane 1
set south_x [list $core_x0 \
    [expr {$core_x0 + $line_width + $row_gap}] \
    [expr {$core_x0 + 2 * ($line_width + $row_gap)}]]
set south_east_end [list [expr {[lindex $south_x 2] + $line_width}] $revision_b_core_x1]

# CLUTs side by side, centred in the band's height
set clut_top [sram_top_on_grid [expr {($band_bottom + $band_top + $clut_height) / 2}]]
set clut_bottom [expr {$clut_top - $clut_height}]
set clut1_x [expr {$revision_b_core_x1 - $east_column - $clut_width}]
set clut0_x [expr {$clut1_x - $row_gap - $clut_width}]
set clut_x [list $clut0_x $clut1_x]
