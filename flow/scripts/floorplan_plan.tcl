# Misty-DC floorplan geometry
# Sourced by the pin, macro, tap, read-path and region scripts and by the floorplan checks. All lengths in um. The
# channel widths follow from the wire budgets in the specification (Floorplan, Wire budgets).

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

# channel widths, in whole sites (0.46 um) across and whole rows (2.72 um) along
# Each row has, west to east: the write-bus riser with the first macro's port-0 flank, the first macro, the AXI
# channel (north) or the same width of flank routing (south), the second macro, the gap with both macros' flank
# pins, the third macro and the east row end. Revision B leaves about 108 um of free width in a row for all of them.
set edge_channel 24.48
set driver_rows 2
set riser_gap 30.36
set axi_channel 57.96
set row_gap 9.20
set row_end_min 6.44
set clut_channel 45.56
set clut_gap 8.28
set capture_rows 4

# power straps, measured from the core's lower-left corner; each pitch holds one VSS and one VDD strap, half a pitch
# apart
# Run 044: with a strap of 1.6 um every 13.6 um on both layers, the straps and the met1-to-met4 via stacks under
# the met4 straps took the tracks that the band lacks. The same metal in a quarter as many met4 straps of twice the
# width and half as many met5 straps of twice the width took global route of run 042's revision B after the tree
# from 9,037 to 5,983 overflow, for 13% more drop in an IR estimate with 6 mW for each SRAM, against a drop of
# under half the limit.
set met4_strap_width 3.2
set met4_strap_pitch 108.56
set met4_strap_offset 13.57
set met5_strap_width 3.2
set met5_strap_pitch 54.4
# the VSS and VDD met5 straps of a pitch stand 6.8 um apart as a pair; the offset is set below the macro rows
set met5_pair_spacing 6.8

# revision B keeps everything west of its east edge
# The outline script keeps B's core width, derived from the scan-replaced netlist's area, in the database.
set plan_width_b [odb::dbDoubleProperty_find $plan_block misty_core_width_b]
if {$plan_width_b eq "NULL"} {
    error "floorplan_plan: the database has no revision-B width; run the floorplan with flow/scripts/outline.tcl"
}
set revision_b_core_x1 [expr {$core_x0 + [$plan_width_b getValue]}]

# east column in revision B, east of the CLUTs: mixer, output FIFO and timing generator
# Its width had been 210 um since the first floorplan, never derived. Global route after the tree on the same
# netlist and flow (run 049): 210 um gave 5,656 overflow in revision B and 5,541 in the base (run 048), 150 um
# 1,110 and 3,298, 110 um 1,212 and 1,507. With the CLUTs further east the band west of them holds plane 0's pixel
# buffer, which the placer had spread into the strip above the CLUTs, and the mixer takes its place there. The base,
# whose east column is 84.64 um wider, gains most from the narrower width, so both revisions use 110 um.
set east_column 110.0

# snap an SRAM top edge to 0.8 um above a multiple of 6.9 um, where its pins route well
proc sram_top_below {y} {
    return [expr {floor(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}
proc sram_top_above {y} {
    return [expr {ceil(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}
# Every macro, mirrored or not, has its top edge 0.8 um above a multiple of 6.9 um. Runs 044 to 050 placed the
# mirrored north row by its read (bottom) edge instead, 6.1 um above a multiple (run 043), which left its top edge,
# where the write pins are, 1.74 um above one; the vertical edges of that global-routing row then had a capacity
# of 0 or 1, and the north edge channel held about 200 vertical overflow in each revision. Placed by its top edge
# again, the north channel's vertical overflow fell from 211 to 31 (revision B) and from 206 to 26 (base), and the
# rows at the read edge went from 63 to 47 and from 93 to 118 (run 049).

# rows from south to north, each edge channel at least its budgeted width
set south_top [sram_top_above [expr {$core_y0 + $edge_channel + $line_height}]]
set south_bottom [expr {$south_top - $line_height}]
set north_top [sram_top_below [expr {$core_y1 - $edge_channel}]]
set north_bottom [expr {$north_top - $line_height}]
set band_bottom $south_top
set band_top $north_bottom

# One met5 pair runs along the middle of the north edge channel. The clock hole's rows there are too short for a
# regular met4 strap of each net to cross them, so the grid gives them met4 straps of their own, which reach no
# ring; the pair joins both (run 047's grid, with the two nets' met5 straps 27.2 um apart, left the hole's VSS
# rails floating).
set met5_pair_vss_y [expr {($north_top + $core_y1) / 2 - ($met5_strap_width + $met5_pair_spacing) / 2}]
set met5_strap_offset [expr {fmod($met5_pair_vss_y - $core_y0, $met5_strap_pitch)}]

# macro columns, shared by both rows and both revisions
# North, plane 0: the AXI channel lies between the first and second macro. South, plane 1: the same columns, so
# the write-bus riser and the flank gaps line up with the north row's.
set column_x [list [expr {$core_x0 + $riser_gap}] \
    [expr {$core_x0 + $riser_gap + $line_width + $axi_channel}] \
    [expr {$core_x0 + $riser_gap + 2 * $line_width + $axi_channel + $row_gap}]]
set north_x $column_x
set south_x $column_x
set axi_window [list [expr {[lindex $column_x 0] + $line_width}] [lindex $column_x 1]]
set north_gap [list [expr {[lindex $column_x 1] + $line_width}] [lindex $column_x 2]]
set row_east_x0 [expr {[lindex $column_x 2] + $line_width}]
set south_east_end [list $row_east_x0 $revision_b_core_x1]
if {$revision_b_core_x1 - $row_east_x0 < $row_end_min} {
    error [format "floorplan_plan: revision B leaves %.2f um at the rows' east end, under the %.2f um budgeted" \
        [expr {$revision_b_core_x1 - $row_east_x0}] $row_end_min]
}

# CLUTs side by side on the band's south edge, read ports (dout1, top edge) toward the strip above them
# The channel under them carries the covered south macros' read pins and capture registers and the CLUTs' write pins.
set clut_top [sram_top_above [expr {$band_bottom + $clut_channel + $clut_height}]]
set clut_bottom [expr {$clut_top - $clut_height}]
set clut1_x [expr {$revision_b_core_x1 - $east_column - $clut_width}]
set clut0_x [expr {$clut1_x - $clut_gap - $clut_width}]
set clut_x [list $clut0_x $clut1_x]
set clut_x1 [expr {$clut1_x + $clut_width}]
set strip_height [expr {$band_top - $clut_top}]

# driver rows: the two rows of each edge channel beside its macro row, clear of the 2 um halo, for the cells that
# drive the SRAMs' write-edge and flank pins
set north_driver_y0 [expr {$core_y0 + ceil(($north_top + 2.0 - $core_y0) / 2.72) * 2.72}]
set north_driver_y1 [expr {$north_driver_y0 + $driver_rows * 2.72}]
set south_driver_y1 [expr {$core_y0 + floor(($south_bottom - 2.0 - $core_y0) / 2.72) * 2.72}]
set south_driver_y0 [expr {$south_driver_y1 - $driver_rows * 2.72}]
# The north driver rows stop 30 um short of the AXI channel on both sides, so that the AXI port buffers are
# legalized at the channel's mouth and not over the macros beside it.
set driver_boxes [list \
    [list $core_x0 $north_driver_y0 [expr {[lindex $axi_window 0] - 30.0}] $north_driver_y1] \
    [list [expr {[lindex $axi_window 1] + 30.0}] $north_driver_y0 $core_x1 $north_driver_y1] \
    [list $core_x0 $south_driver_y0 $core_x1 $south_driver_y1]]

# routing-only areas: no rows, a hard placement blockage over each
# Each is a box {x0 y0 x1 y1}. The capture rows of the covered south macros are left out of the CLUT channel.
set capture_height [expr {$capture_rows * 2.72}]
set capture_y1 [expr {$core_y0 + ceil(($band_bottom + $capture_height - $core_y0) / 2.72) * 2.72}]
set routing_boxes {}

# edge channels beyond the driver rows; the north one less a placement hole under the clk_core pin for the trunk's
# first buffer
# The pins are placed after this file is first read, so the hole exists from the macro placement on.
set clock_hole {}
set clock_hole_half 12.0
set clock_bterm [$plan_block findBTerm clk_core]
if {$clock_bterm ne "NULL" && [llength [$clock_bterm getBPins]] && [[lindex [$clock_bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
    set clock_pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
    set clock_pin_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $plan_dbu}]
    set clock_hole [list [expr {$clock_pin_x - $clock_hole_half}] $north_driver_y1 [expr {$clock_pin_x + $clock_hole_half}] $core_y1]
    lappend routing_boxes [list $core_x0 $north_driver_y1 [lindex $clock_hole 0] $core_y1]
    lappend routing_boxes [list [lindex $clock_hole 2] $north_driver_y1 $core_x1 $core_y1]
    lappend routing_boxes [list [expr {[lindex $axi_window 0] - 30.0}] $north_top [lindex $clock_hole 0] $north_driver_y1]
    lappend routing_boxes [list [lindex $clock_hole 2] $north_top [expr {[lindex $axi_window 1] + 30.0}] $north_driver_y1]
} else {
    lappend routing_boxes [list $core_x0 $north_driver_y1 $core_x1 $core_y1]
    lappend routing_boxes [list [expr {[lindex $axi_window 0] - 30.0}] $north_top [expr {[lindex $axi_window 1] + 30.0}] $north_driver_y1]
}
lappend routing_boxes [list $core_x0 $core_y0 $core_x1 $south_driver_y0]
foreach row_box [list [list $north_bottom $north_top] [list $south_bottom $south_top]] {
    lassign $row_box y0 y1
    lappend routing_boxes [list $core_x0 $y0 [lindex $column_x 0] $y1]
    lappend routing_boxes [list [lindex $axi_window 0] $y0 [lindex $axi_window 1] $y1]
    lappend routing_boxes [list [lindex $north_gap 0] $y0 [lindex $north_gap 1] $y1]
    lappend routing_boxes [list $row_east_x0 $y0 $core_x1 $y1]
}
lappend routing_boxes [list $clut0_x $capture_y1 $clut_x1 $clut_bottom]
lappend routing_boxes [list [expr {$clut0_x + $clut_width}] $clut_bottom $clut1_x $clut_top]
