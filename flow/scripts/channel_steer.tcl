# Misty-DC channel steering, at the start of the tree stage
# Sourced by flow/scripts/clock_trunk.tcl after floorplan_plan.tcl and the trunk's placement helpers.
#
# A signal net between the band and an edge channel must pass a macro row through the riser or the AXI channel (in
# the south row, the flank gap at the AXI channel's columns). The placer does not see the macros as walls: it puts
# the band end of such a net where its wire is shortest, often right under a macro, and the global router then
# took 28 of revision B's 174 nets between the band and the north edge channel straight over the north row, where
# met2 and met4 have no track (run 048). Each such net gets a buffer at the band end of the channel that costs it
# the least detour, and the buffer takes over the pins on the other side of the row. Every part of the net then has
# a route without a crossing of the same length as its shortest one: in the band, up the channel, and along the
# edge channel. The row gaps and the east row ends are left out, since their budgets hold only the flank pins.
# Repair after the tree sizes the new buffers.

# ORFS sources the hooks inside a procedure, so the values that the procedures below read are kept in the global
# namespace.
set steer_block [ord::get_db_block]
set ::steer_dbu [expr {double([$steer_block getDbUnitsPerMicron])}]
set ::steer_bounds [list $band_bottom $band_top $north_top $south_bottom]
set steer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

# channels by row: {name x0 x1}
set ::steer_channels [dict create \
    north [list [list riser $core_x0 [lindex $column_x 0]] [list axi {*}$axi_window]] \
    south [list [list riser $core_x0 [lindex $column_x 0]] [list flank {*}$axi_window]]]
# the foot of each channel: the band's row nearest the row of macros, or, in the south, the row above the capture rows
set steer_foot_y [dict create north [expr {$band_top - 1.4}] south [expr {$capture_y1 + 1.4}]]

# where a pin is: band, north (edge channel above the north row) or south; macro pins and ports are not counted
proc steer_side {y} {
    lassign $::steer_bounds band_bottom band_top north_top south_bottom
    if {$y > $band_bottom && $y < $band_top} {
        return band
    } elseif {$y >= $north_top} {
        return north
    } elseif {$y <= $south_bottom} {
        return south
    }
    return row
}

proc steer_pin_xy {iterm} {
    set steer_dbu $::steer_dbu
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $steer_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $steer_dbu}]]
}

# the channel that gives the least detour between the band end at x_band and the edge pins at the x values in xs
proc steer_channel {side x_band xs} {
    set steer_channels $::steer_channels
    set best {}
    foreach channel [dict get $steer_channels $side] {
        lassign $channel name x0 x1
        set xc [expr {($x0 + $x1) / 2.0}]
        set cost [expr {abs($x_band - $xc)}]
        foreach x $xs {
            set cost [expr {$cost + abs($x - $xc) / double([llength $xs])}]
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $name $x0 $x1 $xc]
        }
    }
    return [lrange $best 1 end]
}

# true when x lies in a channel of the row, with a margin
proc steer_in_channel {side x} {
    set steer_channels $::steer_channels
    foreach channel [dict get $steer_channels $side] {
        lassign $channel name x0 x1
        if {$x >= $x0 - 5.0 && $x <= $x1 + 5.0} {
            return 1
        }
    }
    return 0
}

set steer_count [dict create north,riser 0 north,axi 0 south,riser 0 south,flank 0]
set steer_index 0
set steer_nets {}
foreach net [$steer_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    lappend steer_nets $net
}
foreach net $steer_nets {
    set driver {}
    set pins {}
    set skip 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            set skip 1
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend pins $iterm
        }
    }
    if {$skip || $driver eq "" || ![llength $pins]} {
        continue
    }
    lassign [steer_pin_xy $driver] dx dy
    set driver_side [steer_side $dy]
    foreach side {north south} {
        # the pins across the row from the driver, and the band end of the net
        if {$driver_side eq "band"} {
            set across [lmap iterm $pins {expr {[steer_side [lindex [steer_pin_xy $iterm] 1]] eq $side ? $iterm : [continue]}}]
            set x_band $dx
        } elseif {$driver_side eq $side} {
            set across [lmap iterm $pins {expr {[steer_side [lindex [steer_pin_xy $iterm] 1]] eq "band" ? $iterm : [continue]}}]
            if {![llength $across]} {
                continue
            }
            set x_band [expr {[tcl::mathop::+ {*}[lmap iterm $across {lindex [steer_pin_xy $iterm] 0}]] / double([llength $across])}]
        } else {
            continue
        }
        if {![llength $across]} {
            continue
        }
        if {$driver_side eq "band"} {
            set xs [lmap iterm $across {lindex [steer_pin_xy $iterm] 0}]
        } else {
            set xs [list $dx]
        }
        # a net whose ends all lie in one channel's columns already has a straight route
        set straight [steer_in_channel $side $x_band]
        foreach x $xs {
            if {![steer_in_channel $side $x]} {
                set straight 0
            }
        }
        if {$straight} {
            continue
        }
        lassign [steer_channel $side $x_band $xs] name x0 x1 xc
        set buffer [odb::dbInst_create $steer_block $steer_master [format "channel_steer_%s_%d" $side $steer_index]]
        set output [odb::dbNet_create $steer_block [format "channel_steer_%s_%d_net" $side $steer_index]]
        incr steer_index
        foreach iterm $across {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        place_near $buffer $xc [dict get $steer_foot_y $side]
        dict incr steer_count $side,$name
    }
}
puts "channel_steer: $steer_index buffers at channel feet (by row and channel: $steer_count)"
