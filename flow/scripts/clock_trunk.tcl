# Misty-DC core clock trunk
source [file join [file dirname [info script]] place_hooks.tcl]
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]

# place an instance with its centre near x, y (um), on a site of the nearest row that holds it, in the band unless
# anywhere is given
# Detailed placement after the tree removes any overlap with the cells already there.
set ::trunk_band [list [expr {round($capture_y1 * $plan_dbu)}] [expr {round($band_top * $plan_dbu)}]]
proc place_near {inst x y {anywhere 0}} {
    set block [ord::get_db_block]
    set plan_dbu [expr {double([$block getDbUnitsPerMicron])}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set best {}
    lassign $::trunk_band band_y0 band_y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width || (!$anywhere && ([$box yMin] < $band_y0 || [$box yMax] > $band_y1))} {
            continue
        }
        set site [[$row getSite] getWidth]
        set left [expr {round($x * $plan_dbu) - $width / 2}]
        set left [expr {[$box xMin] + max(0, min(([$box xMax] - $width - [$box xMin]) / $site, round(double($left - [$box xMin]) / $site))) * $site}]
        set distance [expr {abs($left + $width / 2 - $x * $plan_dbu) + abs([$box yMin] + [$box yMax] - 2 * $y * $plan_dbu) / 2}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $left [$box yMin] [$row getOrient]]
        }
    }
    lassign $best distance left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# add a clkbuf_16 named name at x, y, driven by the net from, and return the net that it drives
proc add_buffer {name from x y {anywhere 0}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    place_near $buffer $x $y $anywhere
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $output
    return $output
}

# centre of an instance, in um
proc inst_centre {inst} {
    set plan_dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $plan_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $plan_dbu}]]
}

# centre of a sink pin: the pin itself on a macro, the cell's centre otherwise
proc sink_centre {iterm} {
    set plan_dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $plan_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $plan_dbu}]]
    }
    return [inst_centre $inst]
}

# find the AXI boundary registers: registers on an axi_ port's net or behind its port buffers
proc boundary_cells {bterm} {
    set cells {}
    set front [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend cells $inst
                } elseif {[string match *buf* [[$inst getMaster] getName]] && ([$bterm getIoType] eq "INPUT") == [$iterm isInputSignal]} {
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && [$other isOutputSignal] != [$iterm isOutputSignal] && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $cells
}
set axi_registers [dict create]
foreach bterm [$block getBTerms] {
    if {[string match axi_* [$bterm getName]]} {
        foreach cell [boundary_cells $bterm] {
            dict set axi_registers [$cell getName] 1
        }
    }
}

# sort the port net's sinks into plane gates, AXI boundary registers and other ungated sinks
set root [[$block findBTerm clk_core] getNet]
set plane_gates {}
set axi_sinks {}
set ungated_sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[regexp {^u_plane[01]_gate/} [$inst getName]] && [string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend plane_gates $inst
    } elseif {[dict exists $axi_registers [$inst getName]]} {
        lappend axi_sinks $iterm
    } else {
        lappend ungated_sinks $iterm
    }
}
if {[llength $plane_gates] != 2} {
    error "clock_trunk: found [llength $plane_gates] plane gates on clk_core, expected 2"
}
puts "clock_trunk: [llength $axi_sinks] AXI boundary sinks, [llength $ungated_sinks] other ungated sinks, 2 plane gates"

# slices: the core's width in quarters, each with its own plane-gate clones and ungated driver
# The spine is drawn from the channel mouth to a buffer in the middle of each half of the band, in the CLUT strip,
# and each half buffer drives the drivers of its two quarters, placed at the centre of their sinks. Every plane
# gate is then three clkbuf_16 stages below the pin.
set taps 4
set slice_width [expr {($core_x1 - $core_x0) / $taps}]
set spine_y [expr {($clut_top + $band_top) / 2}]
set ::trunk_slices [list $core_x0 $slice_width $taps]
proc slice_of {x} {
    lassign $::trunk_slices x0 width count
    return [expr {max(0, min($count - 1, int(($x - $x0) / $width)))}]
}
set slice_sinks [lrepeat $taps {}]
foreach iterm $ungated_sinks {
    set slice [slice_of [lindex [sink_centre $iterm] 0]]
    lset slice_sinks $slice [concat [lindex $slice_sinks $slice] [list [list ungated $iterm]]]
}
foreach gate $plane_gates {
    set plane [string index [$gate getName] 7]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        set slice [slice_of [lindex [sink_centre $iterm] 0]]
        lset slice_sinks $slice [concat [lindex $slice_sinks $slice] [list [list plane$plane $iterm]]]
    }
}

# tap position: the centre of its sinks, moved out of any macro to the nearer band edge of it
proc tap_position {entries} {
    set block [ord::get_db_block]
    set plan_dbu [expr {double([$block getDbUnitsPerMicron])}]
    set x 0.0
    set y 0.0
    foreach entry $entries {
        lassign [sink_centre [lindex $entry 1]] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / max(1, [llength $entries])}]
    set y [expr {$y / max(1, [llength $entries])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / $plan_dbu - 6.0}]
        set x1 [expr {[$box xMax] / $plan_dbu + 6.0}]
        set y0 [expr {[$box yMin] / $plan_dbu - 6.0}]
        set y1 [expr {[$box yMax] / $plan_dbu + 6.0}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
        }
    }
    return [list $x $y]
}

# trunk from the pin through the AXI channel to its mouth, and along the strip to the middle of each half
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $plan_dbu}]
set mouth_x [expr {([lindex $axi_window 0] + [lindex $axi_window 1]) / 2}]
set mouth_y [expr {$band_top - 6.0}]
set pin_net [add_buffer clock_trunk_pin $root $pin_x [expr {($north_driver_y1 + $core_y1) / 2}] 1]
set mouth_net [add_buffer clock_trunk_mouth $pin_net $mouth_x $mouth_y]
set tap_nets {}
set tap_points {}
# Each half buffer stands midway between its two slices' drivers, on the spine.
foreach half {0 1} {
    set points {}
    foreach quarter {0 1} {
        set slice [expr {2 * $half + $quarter}]
        lappend points [tap_position [lindex $slice_sinks $slice]]
    }
    set half_x [expr {([lindex $points 0 0] + [lindex $points 1 0]) / 2}]
    set half_net [add_buffer clock_trunk_half$half $mouth_net $half_x $spine_y]
    foreach quarter {0 1} {
        set slice [expr {2 * $half + $quarter}]
        lappend tap_nets $half_net
        lappend tap_points [lindex $points $quarter]
        puts [format "clock_trunk: slice %d drivers at %.0f,%.0f um, %d sinks" $slice {*}[lindex $tap_points end] \
            [llength [lindex $slice_sinks $slice]]]
    }
}

# in each slice: a clone of each plane gate and an ungated driver, and the slice's sinks moved onto them
# Every plane gate then sits at the same depth, and each gated subtree stays within its slice.
set leaf_nets {}
set ::slice_ungated [lrepeat $taps {}]
set gate_index [dict create]
foreach gate $plane_gates {
    dict set gate_index [string index [$gate getName] 7] $gate
}
for {set slice 0} {$slice < $taps} {incr slice} {
    lassign [lindex $tap_points $slice] tap_x tap_y
    set tap_net [lindex $tap_nets $slice]
    set drivers [dict create]
    foreach entry [lindex $slice_sinks $slice] {
        lassign $entry kind iterm
        if {![dict exists $drivers $kind]} {
            if {$kind eq "ungated"} {
                # one clkbuf_16, whose delay with the tap net's slew matches a plane gate's
                dict set drivers $kind [add_buffer clock_ungated$slice $tap_net [expr {$tap_x + 12.0}] $tap_y]
                lset ::slice_ungated $slice [dict get $drivers $kind]
            } else {
                set plane [string index $kind end]
                set original [dict get $gate_index $plane]
                set clone [odb::dbInst_create $block [$original getMaster] u_plane${plane}_gate_tap$slice]
                place_near $clone [expr {$tap_x - 12.0 * ($plane + 1)}] $tap_y
                foreach pin {GATE SCE} {
                    [$clone findITerm $pin] connect [[$original findITerm $pin] getNet]
                }
                [$clone findITerm CLK] connect $tap_net
                set gated [odb::dbNet_create $block u_plane${plane}_gate_tap${slice}_clk]
                $gated setSigType CLOCK
                [$clone findITerm GCLK] connect $gated
                dict set drivers $kind $gated
            }
            lappend leaf_nets [[dict get $drivers $kind] getName]
        }
        $iterm disconnect
        $iterm connect [dict get $drivers $kind]
    }
}

# the AXI boundary registers on one leaf at the channel mouth, driven from the nearest half buffer
set nearest 0
for {set slice 1} {$slice < $taps} {incr slice} {
    if {abs([lindex $tap_points $slice 0] - $mouth_x) < abs([lindex $tap_points $nearest 0] - $mouth_x)} {
        set nearest $slice
    }
}
set axi_first [add_buffer clock_leaf_axi_a [lindex $tap_nets $nearest] $mouth_x [expr {$mouth_y - 8.0}]]
set axi_net [add_buffer clock_leaf_axi $axi_first [expr {$mouth_x + 12.0}] [expr {$mouth_y - 8.0}]]
foreach iterm $axi_sinks {
    $iterm disconnect
    $iterm connect $axi_net
}
lappend leaf_nets [$axi_net getName]

# the original plane gates now drive nothing
foreach gate $plane_gates {
    set gated [[$gate findITerm GCLK] getNet]
    foreach pin {CLK GATE SCE GCLK} {
        [$gate findITerm $pin] disconnect
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
}

# build the leaf trees below every plane-gate clone, ungated driver and the AXI leaf, the same three levels on each
set ::leaf_drivers {}
foreach name $leaf_nets {
    lappend ::leaf_drivers [$block findNet $name]
}
source [file join [file dirname [info script]] clock_leaves.tcl]

# the tree builder builds only the trees of the other two clocks, with the nets behind their inferred gates
set other_nets {clk_apb clk_pix}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![dict exists $::leaf_gates [$inst getName]]
            && ![string match u_plane*_gate_tap* [$inst getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend other_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets $::env(CTS_LEAF_ARGS) [list -clk_nets $other_nets]]
puts "clock_trunk: the tree builder builds [llength $other_nets] nets of clk_apb and clk_pix"
puts "clock_trunk: pin at [format %.0f $pin_x] um, mouth at [format %.0f,%.0f $mouth_x $mouth_y] um, spine at [format %.0f $spine_y] um, [llength $leaf_nets] drivers"
