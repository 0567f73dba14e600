# Misty-DC cells of the north input ports, kept at the AXI channel's mouth
# The north pins stand over the AXI channel, which is routing only, so legalization put the input pins' port
# buffers, and the hold cells that repair adds at those pins, into the north driver rows up to 200 um beside the
# channel, and their nets to the fetch arbiter at the mouth crossed the first north macro's corner: most of revision
# B's last router violations in run 060. Each legalization now starts with those cells moved to the band at the
# channel's mouth, so that the pin's net runs down the channel. Output buffers stay where the placer puts them:
# moving them as well raised revision B's overflow from 652 to 732 (run 062), inputs only lowered it to 551 (run 065).
source [file join [file dirname [info script]] floorplan_plan.tcl]
set ::port_cells_top [expr {$band_top - 6.0}]
set ::port_cells_x0 [expr {[lindex $axi_window 0] + 2.0}]
set ::port_cells_x1 [expr {[lindex $axi_window 1] - 6.0}]

# the cells on the nets of the north input pins, and on single-load buffer chains behind them
proc port_cells_north {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die_y1 [[$block getDieArea] yMax]
    set cells {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk_core" || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins] || [[lindex $bpins 0] getBBox] eq "NULL" || [[[lindex $bpins 0] getBBox] yMax] != $die_y1} {
            continue
        }
        set frontier [list $net]
        for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
            set next {}
            foreach chain_net $frontier {
                set iterms [$chain_net getITerms]
                foreach iterm $iterms {
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$inst isFixed] || $inst in $cells} {
                        continue
                    }
                    # follow only buffers and delay cells, whose one input and one output carry the port
                    if {![regexp {__(buf|dlygate|clkbuf)} [$master getName]]} {
                        continue
                    }
                    lappend cells $inst
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net ne "NULL" && $other_net ne $chain_net && [$other_net getSigType] eq "SIGNAL" &&
                            [llength [$other_net getITerms]] == 2} {
                            lappend next $other_net
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $cells
}

# move those above the band to its top edge under the channel, spread across the channel's width
proc port_cells_to_mouth {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set top [expr {round($::port_cells_top * $dbu)}]
    set x0 $::port_cells_x0
    set x1 $::port_cells_x1
    set moved {}
    foreach inst [port_cells_north] {
        lassign [$inst getLocation] x y
        if {$y > $top} {
            lappend moved $inst
        }
    }
    set count [llength $moved]
    set index 0
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $moved] {
        set x [expr {$x0 + ($x1 - $x0) * ($index + 0.5) / max($count, 1)}]
        $inst setLocation [expr {round($x * $dbu)}] $top
        $inst setPlacementStatus PLACED
        incr index
    }
    puts "port_cells: $count cells of the north input ports moved to the AXI channel's mouth"
}

# legalize only after that move
if {[llength [info commands ::misty_stock_detailed_placement]] == 0} {
    rename ::detailed_placement ::misty_stock_detailed_placement
    proc ::detailed_placement {args} {
        port_cells_to_mouth
        return [::misty_stock_detailed_placement {*}$args]
    }
}
