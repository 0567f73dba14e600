# Misty-DC scan chain order after the clock tree

# Each chain keeps its flip-flops, domain blocks and lockup latches. Inside a block the flip-flops are put in order
# of falling clock arrival, in bins of 0.2 ns, and by place within a bin. Each flip-flop then launches no earlier
# than the next one captures, less one bin, so shift needs almost no hold buffers. The block's first unit stays
# first, so that a synchronizer's first stage is still never fed by a port or a lockup latch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set arrival_bin 0.2

# The CLUT column's west edge, in database units. Within a bin the next flip-flop is found on the same side of it
# while one is left there, so that each bin crosses it at most once: every chain net that crosses it takes one of
# the few horizontal tracks in the strip above the CLUTs and the channel under them (specification, Wire budgets).
# In run 035, 41 scan nets of revision B crossed it.
source [file join [file dirname [info script]] floorplan_plan.tcl]
set ::reorder_door_x [expr {round($clut0_x * $dbu)}]
set ::reorder_door_cost [expr {round(5000.0 * $dbu)}]

proc reorder_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the distance, with a cost for crossing the CLUT column's west edge
proc reorder_cost {a b} {
    set cost [reorder_distance $a $b]
    if {([lindex $a 0] < $::reorder_door_x) != ([lindex $b 0] < $::reorder_door_x)} {
        incr cost $::reorder_door_cost
    }
    return $cost
}

proc is_scan_flop {inst} {
    return [string match *__sdf* [[$inst getMaster] getName]]
}

proc is_plain_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
}

# find the chain element that a net feeds, through buffers that the repair has added
proc next_element {net chain} {
    set found {}
    set front [list $net]
    set seen [dict create]
    while {[llength $front]} {
        set next_front {}
        foreach current $front {
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" && [is_scan_flop $inst]} {
                    lappend found [list flop $inst]
                } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                    lappend found [list lockup $inst]
                } elseif {$pin eq "A" && [$inst getName] eq "scan_out_buffer_$chain"} {
                    lappend found [list out $inst]
                } elseif {[is_plain_buffer $inst]} {
                    set output [$inst findITerm X]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next_front [$output getNet]
                    }
                }
            }
        }
        set front $next_front
    }
    if {[llength $found] != 1} {
        error "scan_reorder: chain $chain: net [$net getName] feeds [llength $found] chain elements"
    }
    return [lindex $found 0]
}

proc element_output {element} {
    lassign $element kind inst
    if {$kind eq "out"} {
        return "NULL"
    }
    return [[$inst findITerm Q] getNet]
}

proc element_input {element} {
    lassign $element kind inst
    switch $kind {
        flop {return [$inst findITerm SCD]}
        lockup {return [$inst findITerm D]}
        out {return [$inst findITerm A]}
    }
}

proc chain_length {elements start} {
    set length 0
    set position $start
    foreach element $elements {
        set here [reorder_center [lindex $element 1]]
        incr length [reorder_distance $position $here]
        set position $here
    }
    return $length
}

# clock arrival at the slow corner
proc clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# order a block: its first unit, then the rest by falling arrival bin and, within a bin, nearest first
# A synchronizer's two or three stages stay together as one unit.
proc order_segment {flops bin} {
    set units {}
    for {set k 0} {$k < [llength $flops]} {incr k} {
        set inst [lindex $flops $k]
        if {[string match */stage1* [$inst getName]] && $k + 1 < [llength $flops]} {
            set name [$inst getName]
            set prefix [string range $name 0 [expr {[string last stage1 $name] - 1}]]
            incr k
            set unit [list $inst [lindex $flops $k]]
            # a three-stage synchronizer keeps its third stage too
            if {$k + 1 < [llength $flops] && [string match "${prefix}extra.stage3*" [[lindex $flops [expr {$k + 1}]] getName]]} {
                incr k
                lappend unit [lindex $flops $k]
            }
            lappend units $unit
        } else {
            lappend units [list $inst]
        }
    }
    set bins [dict create]
    foreach unit [lrange $units 1 end] {
        dict lappend bins [expr {int(floor([clock_arrival [lindex $unit 0]] / $bin))}] $unit
    }
    set order [lindex $units 0]
    set position [reorder_center [lindex $order end]]
    foreach key [lsort -integer -decreasing [dict keys $bins]] {
        set members [dict get $bins $key]
        while {[llength $members]} {
            set best 0
            set best_distance -1
            for {set k 0} {$k < [llength $members]} {incr k} {
                set distance [reorder_cost $position [reorder_center [lindex $members $k 0]]]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            set unit [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order {*}$unit
            set position [reorder_center [lindex $unit end]]
        }
    }
    return $order
}

# give every scan_in port a buffer of its own in front of its chain
# The chains are stitched after global placement, when the flow has already buffered the ports, so each scan_in
# port met its chain's first flip-flop with no buffer between (sign-off's port_buffers item, runs 031 to 034). The
# buffer goes beside the port; detailed placement legalizes it after the repair.
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set port_buffers_added 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_reorder: no scan_in port net for chain $chain"
    }
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [is_plain_buffer [[lindex $loads 0] getInst]]} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    set core [$block getCoreArea]
    set port_box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], \
        ([$port_box xMin] + [$port_box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], \
        ([$port_box yMin] + [$port_box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach load $loads {
        $load connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered
    incr port_buffers_added
}
puts "scan_reorder: $port_buffers_added scan_in port buffers added"

set report {}
set moved 0
set total 0
set before_total 0
set after_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # trace the chain from its scan_in port
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_reorder: no scan ports for chain $chain"
    }
    set net [$scan_in getNet]
    set elements {}
    while {1} {
        set element [next_element $net $chain]
        lappend elements $element
        if {[lindex $element 0] eq "out"} {
            break
        }
        if {[llength $elements] > 20000} {
            error "scan_reorder: chain $chain does not end"
        }
        set net [element_output $element]
    }
    set start [reorder_center [lindex $elements 0 1]]
    set before [chain_length $elements $start]

    # cut the chain into blocks of flip-flops between its port, lockup latches and output buffer
    set new_elements {}
    set segment {}
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} {
            lappend segment [lindex $element 1]
            continue
        }
        if {[llength $segment]} {
            set ordered [order_segment $segment $arrival_bin]
            foreach inst $ordered {
                lappend new_elements [list flop $inst]
            }
            incr total [llength $segment]
            # the lockup latch closes on the clock of the block's last flip-flop, and moves beside it, so that it
            # stays on that flip-flop's clock leaf; detailed placement legalizes it
            if {[lindex $element 0] eq "lockup"} {
                set lockup [lindex $element 1]
                [$lockup findITerm GATE_N] connect [[[lindex $ordered end] findITerm CLK] getNet]
                $lockup setLocation {*}[[lindex $ordered end] getLocation]
            }
        }
        set segment {}
        lappend new_elements $element
    }

    # wire the new order
    # The first element stays first, so it keeps the net that feeds it now: the scan_in port's buffer, and any
    # repair buffers after it, stay in front of the chain's first flip-flop. (Starting from the port's own net
    # bypassed that buffer, and the clean-up below then removed it: sign-off's port_buffers item, runs 031 to 034.)
    set driver [[element_input [lindex $elements 0]] getNet]
    if {[lindex $new_elements 0] ne [lindex $elements 0]} {
        error "scan_reorder: chain $chain: the first element moved"
    }
    set previous ""
    foreach element $new_elements {
        set input [element_input $element]
        if {[$input getNet] ne $driver} {
            $input connect $driver
            incr moved
        }
        set driver [element_output $element]
        set previous $element
    }
    set after [chain_length $new_elements $start]
    incr before_total $before
    incr after_total $after
    lappend report [list $chain [llength [lsearch -all -index 0 $new_elements flop]] \
        [llength [lsearch -all -index 0 $new_elements lockup]] [expr {double($after) / $dbu}] \
        [lindex [lsearch -inline -index 0 $new_elements flop] 1] [lindex $new_elements end-1 1]]
    puts [format "scan_reorder: chain %d, %.0f um before, %.0f um after" $chain [expr {double($before) / $dbu}] \
        [expr {double($after) / $dbu}]]
}

# remove buffers left without loads
set removed 1
set removed_total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_plain_buffer $inst]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            set input_net [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            incr removed_total
        }
    }
}
puts [format "scan_reorder: %d flip-flops, %d scan inputs moved, %d idle buffers removed, %.0f um of chain before, %.0f um after" \
    $total $moved $removed_total [expr {double($before_total) / $dbu}] [expr {double($after_total) / $dbu}]]

# list the chains again for the floorplan check and the scan flush test
set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set file [open $path w]
puts $file "# Generated by flow/scripts/scan_reorder.tcl after the clock tree"
puts $file "# chain flops lockup_latches length_um first last"
foreach line $report {
    lassign $line chain count lockups length first last
    puts $file [format "%d %d %d %.0f %s %s" $chain $count $lockups $length [$first getName] [$last getName]]
}
close $file
