# Misty-DC well taps
# A 6 um halo beside the macros removes the rows in the 11 um gaps. Rows left shorter than 14 um, in the north row's
# gap and beside its east macro, are removed too, because they would get no tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 6.0 -halo_width_y 2.0 -row_min_width 14.0

# remove the rows of the AXI channel with their taps
# The channel carries the 110 AXI nets and its macros' side pins across the north row. Cells placed there would take
# its vertical tracks, so it has no rows, and the port buffers sit in the north channel beside the pins.
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]
set channel [list [expr {round([lindex $axi_window 0] * $plan_dbu)}] [expr {round($north_bottom * $plan_dbu)}] \
    [expr {round([lindex $axi_window 1] * $plan_dbu)}] [expr {round($north_top * $plan_dbu)}]]
proc inside_box {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}
set removed_rows 0
foreach row [$block getRows] {
    if {[inside_box [$row getBBox] $channel]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [inside_box [$inst getBBox] $channel]} {
        odb::dbInst_destroy $inst
        incr removed_taps
    }
}
puts "tapcell: removed $removed_rows rows and $removed_taps taps from the AXI channel"
