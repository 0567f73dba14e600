# Misty-DC rows and well taps
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]

# cut the rows out of every routing channel
# A row that touches a channel loses the part inside it, so that no cell, tap or met1 rail sits in a channel.
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [expr {[$box yMin] / $plan_dbu}]
    set row_y1 [expr {[$box yMax] / $plan_dbu}]
    set spans {}
    foreach channel $routing_boxes {
        lassign $channel x0 y0 x1 y1
        if {$y0 < $row_y1 && $row_y0 < $y1} {
            lappend spans [list [expr {round($x0 * $plan_dbu)}] [expr {round($x1 * $plan_dbu)}]]
        }
    }
    if {![llength $spans]} {
        continue
    }

    # keep the pieces between the channels, in whole sites
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [$box yMin]
    set pieces {}
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 > $x} {
            lappend pieces [list $x $x0]
        }
        set x [expr {max($x, [$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site_width)) * $site_width)}]
    }
    if {$x < [$box xMax]} {
        lappend pieces [list $x [$box xMax]]
    }
    odb::dbRow_destroy $row
    incr cut_rows
    set piece_index 0
    foreach piece $pieces {
        lassign $piece x0 x1
        set sites [expr {($x1 - $x0) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece_index $site $x0 $origin_y $orient HORIZONTAL $sites $site_width
            incr piece_index
        }
    }
}
puts "tapcell: rows cut out of the routing channels in $cut_rows rows"

# taps every 14 um
# The halo keeps rows 6 um clear of a macro's side and 2 um clear of its top and bottom. Rows left shorter than
# 14 um would get no tap, so they are removed.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 6.0 -halo_width_y 2.0 -row_min_width 14.0
