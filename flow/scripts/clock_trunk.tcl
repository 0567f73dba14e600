# Misty-DC core clock trunk
source [file join [file dirname [info script]] place_hooks.tcl]
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]

# place an instance with its centre at x, y (um)
proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# add a trunk buffer at x, y driven by the net named from, and return the net that it drives
proc add_trunk_buffer {name from x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    place_at $buffer $x $y
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $from]
    [$buffer findITerm X] connect $output
    return [$output getName]
}

# find the sinks on the clk_core port net
set root [[$block findBTerm clk_core] getNet]
set root_name [$root getName]
set sinks {}
foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
    }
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

# sort the root's sinks into the AXI leaf, the plane gates and the other ungated sinks
set axi_sinks {}
set gate_sinks {}
set band_sinks {}
foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    if {[dict exists $axi_registers $name]} {
        lappend axi_sinks $iterm
    } elseif {[regexp {^u_plane[01]_gate/} $name]} {
        lappend gate_sinks $iterm
    } else {
        lappend band_sinks $iterm
    }
}
puts "clock_trunk: [llength $axi_sinks] AXI boundary sinks, [llength $gate_sinks] plane gates, [llength $band_sinks] other ungated sinks"

# trunk points: the pin's x over the AXI channel and the channel's mouth
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $plan_dbu}]
set channel_x [expr {([lindex $axi_window 0] + [lindex $axi_window 1]) / 2}]
set mouth_y [expr {$north_bottom - 8.0}]

# find the centre of a set of pins, moved out of the macros into the band
proc pin_centre {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / $dbu - 8.0}]
        set x1 [expr {[$box xMax] / $dbu + 8.0}]
        set y0 [expr {[$box yMin] / $dbu - 8.0}]
        set y1 [expr {[$box yMax] / $dbu + 8.0}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
        }
    }
    return [list $x $y]
}

# drive a branch from x0, y0 to x1, y1, down first and then across, in stages of at most 450 um
proc add_branch {name from x0 y0 x1 y1} {
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set stages [expr {max(1, int(ceil($length / 450.0)))}]
    set net $from
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        set net [add_trunk_buffer ${name}_$stage $net $x $y]
    }
    return $net
}

# trunk down the AXI channel to its mouth, and the AXI leaf there
# From the mouth the trunk branches to the two plane gates, each placed at the centre of its plane's sinks, and to the
# centre of the other ungated sinks. The tree builder then adds only the leaf trees below these points.
set net [add_trunk_buffer clock_trunk_pin $root_name $pin_x [expr {$core_y1 - 6.0}]]
set mouth_net [add_trunk_buffer clock_trunk_mouth $net $channel_x $mouth_y]
set axi_net [add_trunk_buffer clock_leaf_axi $mouth_net [expr {$channel_x + 6.0}] [expr {$mouth_y - 6.0}]]

# branches from the mouth: one to each plane gate, placed at the centre of its plane's sinks, and one to the
# centre of the other ungated sinks
set band_net [add_branch clock_branch_band $mouth_net $channel_x $mouth_y {*}[pin_centre $band_sinks]]
foreach iterm $gate_sinks {
    set gate [$iterm getInst]
    set plane [string index [$gate getName] 7]
    set plane_sinks [[[$gate findITerm GCLK] getNet] getITerms]
    set plane_sinks [lsearch -all -inline -not -exact $plane_sinks [$gate findITerm GCLK]]
    lassign [pin_centre $plane_sinks] gate_x gate_y
    set gate_net [add_branch clock_branch_plane$plane $mouth_net $channel_x $mouth_y $gate_x $gate_y]
    $iterm disconnect
    $iterm connect [$block findNet $gate_net]

    # hold the gate beside its branch buffer, on a legal site of the nearest row
    set gate_width [[$gate getMaster] getWidth]
    set site_x [expr {round(($core_x0 + round(($gate_x - $core_x0) / 0.46) * 0.46) * $plan_dbu)}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs([$box yMin] - $gate_y * $plan_dbu)}]
        if {[$box xMin] <= $site_x && [$box xMax] >= $site_x + $gate_width && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    $gate setLocation $site_x [[$row getBBox] yMin]
    $gate setOrient [$row getOrient]
    $gate setPlacementStatus PLACED
    puts [format "clock_trunk: u_plane%s_gate at %.0f,%.0f um" $plane $gate_x $gate_y]
}
foreach group [list [list $axi_sinks $axi_net] [list $band_sinks $band_net]] {
    lassign $group iterms net_name
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [$block findNet $net_name]
    }
}

# build the leaf trees: every clock net below the trunk, the gated ones and the other two clocks
# A net left off this list would get no tree, and the trunk nets are on it only where they end in a leaf.
set leaf_nets [list $axi_net $band_net clk_apb clk_pix]
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend leaf_nets [$gated getName]
        }
    }
}
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets $::env(CTS_LEAF_ARGS) [list -clk_nets $leaf_nets]]
puts "clock_trunk: trunk from [format %.0f,%.0f $pin_x $core_y1] um to the mouth at [format %.0f,%.0f $channel_x $mouth_y] um, [llength $leaf_nets] leaf nets"
