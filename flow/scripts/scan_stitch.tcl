# Misty-DC scan chain stitching
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lane_height [expr {round(25.0 * $dbu)}]
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock domain of a clock net, traced back to its port through clock gates and buffers
# The plane gates and the inferred gates sit on clk_core, so their registers belong to it.
proc clock_domain {net} {
    set name [$net getName]
    if {[info exists ::scan_clock_domain($name)]} {
        return $::scan_clock_domain($name)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set domain [[lindex $bterms 0] getName]
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net $name has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {__sdlclkp_} $master]} {
            set input CLK
        } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+)_} $master]} {
            set input A
        } else {
            error "scan_stitch: clock net $name is driven by [$driver getName] ($master)"
        }
        set domain [clock_domain [[$driver findITerm $input] getNet]]
    }
    set ::scan_clock_domain($name) $domain
    return $domain
}

# order units across the strip, cutting them into cells about as high as a lane
# A cell wider than high is cut in two by x; a higher one into three bands by y, crossed in alternate directions,
# so that the order still leaves on the far side. A column of flip-flops, such as the one in a channel between
# macros, is then crossed once and not in every lane.
proc sweep {units lane_height eastwards} {
    set direction [expr {$eastwards ? "-increasing" : "-decreasing"}]
    set by_x [lsort -integer $direction -index 0 $units]
    if {[llength $units] <= 2} {
        return $by_x
    }
    set by_y [lsort -integer -index 1 $units]
    set width [expr {abs([lindex $by_x end 0] - [lindex $by_x 0 0])}]
    set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
    if {$height <= $lane_height} {
        return $by_x
    }
    if {$width >= $height} {
        set half [expr {[llength $by_x] / 2}]
        return [concat [sweep [lrange $by_x 0 [expr {$half - 1}]] $lane_height $eastwards] \
            [sweep [lrange $by_x $half end] $lane_height $eastwards]]
    }
    set third [expr {[llength $by_y] / 3}]
    return [concat [sweep [lrange $by_y 0 [expr {$third - 1}]] $lane_height $eastwards] \
        [sweep [lrange $by_y $third [expr {2 * $third - 1}]] $lane_height [expr {!$eastwards}]] \
        [sweep [lrange $by_y [expr {2 * $third}] end] $lane_height $eastwards]]
}

# move the first unit that is not a synchronizer pair to the front
# A synchronizer's first stage is then never fed by a port or a lockup latch.
proc plain_first {units} {
    for {set k 0} {$k < [llength $units]} {incr k} {
        if {![lindex $units $k 3]} {
            return [linsert [lreplace $units $k $k] 0 [lindex $units $k]]
        }
    }
    return $units
}

# scan ports
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_stitch: no scan_en net"
}
foreach port {scan_in scan_out} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "$port\[$chain\]"]
        if {$bterm eq "NULL"} {
            error "scan_stitch: no port $port\[$chain\]"
        }
        set ${port}_bterm($chain) $bterm
    }
}

# scan flip-flops with their place and clock domain
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master]} {
        error "scan_stitch: [$inst getName] ($master) is not a scan flip-flop; run scan_replace.tcl first"
    }
    if {![regexp {^sky130_fd_sc_hd__sdf} $master]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    dict set flops [$inst getName] $inst
    set domain_of([$inst getName]) [clock_domain [[$inst findITerm CLK] getNet]]
}

# pair each synchronizer's first stage with its second, and a third stage if it has one, which must follow it in the
# chain. The first stages of mdc_sync, mdc_reset_sync and mdc_link_reset are the registers named stage1.
set units {}
set second_stages {}
dict for {name inst} $flops {
    if {![string match */stage1* $name]} {
        continue
    }
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [[$iterm getInst] getName]]} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1 || $domain_of([[lindex $next 0] getName]) ne $domain_of($name)} {
        error "scan_stitch: synchronizer stage $name does not feed exactly one second stage in its domain"
    }
    dict set second_stages [[lindex $next 0] getName] 1
    set stages [list $inst [lindex $next 0]]
    # a three-stage synchronizer (mdc_sync with STAGES 3) keeps its third stage, extra.stage3, behind its second
    set prefix [string range $name 0 [expr {[string last stage1 $name] - 1}]]
    set third {}
    foreach iterm [[[[lindex $next 0] findITerm Q] getNet] getITerms] {
        set other [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match "${prefix}extra.stage3*" [$other getName]] \
                && [dict exists $flops [$other getName]]} {
            lappend third $other
        }
    }
    if {[llength $third] > 1 || ([llength $third] == 1 && $domain_of([[lindex $third 0] getName]) ne $domain_of($name))} {
        error "scan_stitch: synchronizer stage [[lindex $next 0] getName] does not feed one third stage in its domain"
    }
    if {[llength $third] == 1} {
        dict set second_stages [[lindex $third 0] getName] 1
        lappend stages [lindex $third 0]
    }
    lappend units [list {*}[center [$inst getBBox]] $domain_of($name) 1 $stages]
}
dict for {name inst} $flops {
    if {![string match */stage1* $name] && ![dict exists $second_stages $name]} {
        lappend units [list {*}[center [$inst getBBox]] $domain_of($name) 0 [list $inst]]
    }
}
set total [dict size $flops]
puts "scan_stitch: $total scan flip-flops, [llength $units] chain units, [llength [lsearch -all -index 3 $units 1]] synchronizers"

# cut the die into one strip of equal count per chain, from south to north
set count 0
foreach unit [lsort -integer -index 1 $units] {
    lappend strip([expr {min($chain_count - 1, $count * $chain_count / $total)}]) $unit
    incr count [llength [lindex $unit 4]]
}

set report {}
set lockups 0
set chain_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # group the strip by clock domain; the largest domain carries the chain
    set groups {}
    foreach unit $strip($chain) {
        dict lappend groups [lindex $unit 2] $unit
    }
    set main ""
    dict for {domain members} $groups {
        if {$main eq "" || [llength $members] > [llength [dict get $groups $main]]} {
            set main $domain
        }
    }
    set by_y [lsort -integer -index 1 [dict get $groups $main]]
    set half [expr {[llength $by_y] / 2}]
    set sequence [plain_first [concat [sweep [lrange $by_y 0 [expr {$half - 1}]] $lane_height 1] \
        [sweep [lrange $by_y $half end] $lane_height 0]]]

    # insert each other domain as one block where it lengthens the chain least
    # Blocks go only between two units of the main domain, so every chain starts and ends in it and each
    # block costs two lockup latches.
    dict for {domain members} $groups {
        if {$domain eq $main} {
            continue
        }
        set forward [sweep $members $lane_height 1]
        set best ""
        foreach block_order [list [plain_first $forward] [plain_first [lreverse $forward]]] {
            for {set k 0} {$k < [llength $sequence] - 1} {incr k} {
                set before [lindex $sequence $k]
                set after [lindex $sequence [expr {$k + 1}]]
                if {[lindex $before 2] ne $main || [lindex $after 2] ne $main || [lindex $after 3]} {
                    continue
                }
                set cost [expr {[distance $before [lindex $block_order 0]] + [distance [lindex $block_order end] $after] \
                    - [distance $before $after]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $k $block_order]
                }
            }
        }
        if {$best eq ""} {
            error "scan_stitch: chain $chain has no place for its $domain block"
        }
        lassign $best cost k block_order
        set sequence [linsert $sequence [expr {$k + 1}] {*}$block_order]
    }

    # wire scan_in, the flip-flops' SCD pins and the lockup latches
    set driver [$scan_in_bterm($chain) getNet]
    if {$driver eq "NULL"} {
        set driver [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in_bterm($chain) connect $driver
    }
    set position [center [$scan_in_bterm($chain) getBBox]]
    set length 0
    set previous ""
    set domains [list $main]
    set chain_lockups 0
    set order {}
    foreach unit $sequence {
        foreach inst [lindex $unit 4] {
            set domain $domain_of([$inst getName])
            if {$previous ne "" && $domain ne $domain_of([$previous getName])} {

                # hold the data for half a cycle on the launching clock
                set name scan_lockup_${chain}_$chain_lockups
                set lockup [odb::dbInst_create $block $lockup_master $name]
                [$lockup findITerm D] connect $driver
                [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set driver [odb::dbNet_create $block ${name}_output]
                [$lockup findITerm Q] connect $driver
                $lockup setLocation {*}[$previous getLocation]
                $lockup setPlacementStatus PLACED
                lappend domains $domain
                incr chain_lockups
            }
            [$inst findITerm SCD] connect $driver
            set driver [[$inst findITerm Q] getNet]
            set here [center [$inst getBBox]]
            incr length [distance $position $here]
            set position $here
            set previous $inst
            lappend order [$inst getName]
        }
    }
    if {[string match */stage1* [$previous getName]]} {
        error "scan_stitch: chain $chain ends on the synchronizer stage [$previous getName]"
    }

    # drive scan_out from the last flip-flop through a buffer beside it, in place of the tie cell
    set out_net [$scan_out_bterm($chain) getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $scan_out_bterm($chain) connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $driver
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    incr length [distance $position [center [$scan_out_bterm($chain) getBBox]]]

    incr lockups $chain_lockups
    dict set chain_flops $chain $order
    lappend report [list $chain [llength $order] $chain_lockups [expr {double($length) / $dbu}] [join $domains ,] \
        [lindex $order 0] [lindex $order end]]
}

# drive scan_en through one buffer for each 50 um square that holds flip-flops
# repair_design takes minutes a pass to buffer a net with every flip-flop on it, and seconds for these buffers.
set enable_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set square [expr {round(50.0 * $dbu)}]
set squares {}
dict for {name inst} $flops {
    lassign [center [$inst getBBox]] x y
    dict lappend squares [list [expr {$x / $square}] [expr {$y / $square}]] $inst
}
set leaves 0
dict for {key members} $squares {
    set net [odb::dbNet_create $block scan_enable_$leaves]
    set buffer [odb::dbInst_create $block $enable_master scan_enable_buffer_$leaves]
    [$buffer findITerm A] connect $scan_en
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach inst $members {
        [$inst findITerm SCE] connect $net
        lassign [center [$inst getBBox]] member_x member_y
        incr x $member_x
        incr y $member_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr leaves
}
puts "scan_stitch: scan_en drives $leaves buffers, one for each 50 um square with flip-flops"

# verify each chain by tracing it from scan_in to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [$scan_in_bterm($chain) getNet]
    set traced {}
    while {![llength [$net getBTerms]] || [lindex [$net getBTerms] 0] ne $scan_out_bterm($chain)} {
        set next {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SCD" && [string match *__sdf* $master]) || ($pin eq "D" && [string match *__dlxtn_* $master]) \
                || ($pin eq "A" && [[$iterm getInst] getName] eq "scan_out_buffer_$chain")} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1 || [llength $traced] > $total} {
            error "scan_stitch: chain $chain breaks after [llength $traced] flip-flops at net [$net getName]"
        }
        set inst [[lindex $next 0] getInst]
        if {[string match *__sdf* [[$inst getMaster] getName]]} {
            lappend traced [$inst getName]
            set net [[$inst findITerm Q] getNet]
        } elseif {[string match *__dlxtn_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
        } else {
            set net [[$inst findITerm X] getNet]
        }
    }
    if {$traced ne [dict get $chain_flops $chain]} {
        error "scan_stitch: chain $chain traces [llength $traced] flip-flops, not the [llength [dict get $chain_flops $chain]] stitched"
    }
}

# join the supply pins of the new cells
global_connect

# list the chains for the floorplan check and the scan flush test
set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set file [open $path w]
puts $file "# Generated by flow/scripts/scan_stitch.tcl after global placement"
puts $file "# chain flops lockup_latches length_um domains first last"
foreach line $report {
    lassign $line chain count chain_lockups length domains first last
    puts $file [format "%d %d %d %.0f %s %s %s" $chain $count $chain_lockups $length $domains $first $last]
    puts [format "scan_stitch: chain %d, %5d flip-flops, %d lockup latches, %6.0f um, %s" $chain $count $chain_lockups $length $domains]
}
close $file
puts "scan_stitch: $chain_count chains, $total flip-flops, $lockups lockup latches, listed in $path"
