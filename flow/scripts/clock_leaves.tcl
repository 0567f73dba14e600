# Misty-DC core clock leaf trees
# Sourced by flow/scripts/clock_trunk.tcl with the list of drivers in ::leaf_drivers. Each driver gets the same
# three levels: clkbuf_16 stages L0 and L1 (at most 8 loads each), and clkbuf_8 leaves L2
# (at most 24 sinks each). An SRAM clock pin gets a clkbuf_16 leaf of its own. Each inferred clock gate on a driver
# becomes a sdlclkp_4 at the centre of its bank; a bank of more than 16 registers gets one level of clkbuf_16 leaves
# (at most 16 registers each), because a bank's registers spread over much of its slice.

# split a list of {x y item} into groups of at most size items by halving the longer side at the median
proc leaf_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]

    # cut at a multiple of the group size, so that the groups come out full
    set groups [expr {int(ceil([llength $items] / double($size)))}]
    set cut [expr {int(ceil($groups / 2.0)) * $size}]
    if {$cut >= [llength $items]} {
        set cut [expr {[llength $items] / 2}]
    }
    return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [leaf_groups [lrange $sorted $cut end] $size]]
}

# add a buffer of the given master at the centre of a group, or at the point given, drive it from the net from,
# and move the group onto it
proc leaf_buffer {name master from group {point {}} {anywhere 0}} {
    set block [ord::get_db_block]
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {[llength $point]} {
        lassign $point x y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_near $buffer $x $y $anywhere
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $net
    foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [inst_centre $buffer] buffer_x buffer_y
    return [list $buffer_x $buffer_y [$buffer findITerm A]]
}

# one leaf level below an inferred gate whose bank has more than 16 registers, with the gate, made a
# sdlclkp_4, moved to the bank's centre; return the number of leaf buffers
proc build_bank {gate prefix} {
    set net [[$gate findITerm GCLK] getNet]
    set registers {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [sink_centre $iterm] sink_x sink_y
            lappend registers [list $sink_x $sink_y $iterm]
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
    }
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    dict set ::leaf_gates [$gate getName] 1
    place_near $gate [expr {$x / max(1, [llength $registers])}] [expr {$y / max(1, [llength $registers])}]
    if {[llength $registers] <= 16} {
        return 0
    }
    set index 0
    foreach group [leaf_groups $registers 16] {
        leaf_buffer ${prefix}_l2_[incr index] sky130_fd_sc_hd__clkbuf_16 $net $group
    }
    return $index
}

# build the three levels below one driver net
# A gate with a small bank takes the place of a leaf (on L1), and a gate whose bank has its own leaf level the place
# of an L1 buffer (on L0), so that its registers sit as deep as the others.
proc build_leaves {net prefix} {
    set registers {}
    set small_gates {}
    set large_gates {}
    set leaves {}
    set bank_buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match *sdlclkp* [$master getName]]} {
            set buffers [build_bank $inst clock_bank_[$inst getId]]
            incr bank_buffers $buffers
            lassign [sink_centre $iterm] x y
            if {$buffers} {
                lappend large_gates [list $x $y $iterm]
            } else {
                lappend small_gates [list $x $y $iterm]
            }
            continue
        }
        lassign [sink_centre $iterm] x y
        if {[$master isBlock]} {
            lappend leaves [list $x $y $iterm]
        } else {
            lappend registers [list $x $y $iterm]
        }
    }

    # L2: leaves for the registers, and one for each SRAM clock pin
    set level2 {}
    set index 0
    foreach group [leaf_groups $registers 24] {
        lappend level2 [leaf_buffer ${prefix}_l2_[incr index] sky130_fd_sc_hd__clkbuf_8 $net $group]
    }
    foreach leaf $leaves {
        lappend level2 [leaf_buffer ${prefix}_l2_[incr index] sky130_fd_sc_hd__clkbuf_16 $net [list $leaf] {} 1]
    }

    # L1 over the leaves and the small gates, L0 over L1 and the large gates
    set level1 {}
    set index 0
    foreach group [leaf_groups [concat $level2 $small_gates] 8] {
        lappend level1 [leaf_buffer ${prefix}_l1_[incr index] sky130_fd_sc_hd__clkbuf_16 $net $group]
    }
    # L0 sits beside the driver, so that a plane gate drives only short wires, and each L0 buffer drives its
    # group across the slice
    set level1 [concat $level1 $large_gates]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [inst_centre $driver] driver_x driver_y
    set index 0
    foreach group [leaf_groups $level1 8] {
        incr index
        leaf_buffer ${prefix}_l0_$index sky130_fd_sc_hd__clkbuf_16 $net $group [list [expr {$driver_x + 6.0 * $index}] [expr {$driver_y - 3.0}]]
    }
    return [list [llength $registers] [llength $leaves] [expr {[llength $small_gates] + [llength $large_gates]}] \
        [llength $level2] [expr {[llength $level1] - [llength $large_gates]}] $index $bank_buffers]
}

set ::leaf_gates [dict create]
set leaf_totals [lrepeat 7 0]
foreach driver $::leaf_drivers {
    set counts [build_leaves $driver clock_leaf_[$driver getName]]
    set leaf_totals [lmap total $leaf_totals count $counts {expr {$total + $count}}]
}
lassign $leaf_totals registers srams gates level2 level1 level0 bank_buffers
puts "clock_leaves: $registers registers, $srams SRAM clock pins and $gates inferred gates on $level0 L0, $level1 L1 and $level2 L2 buffers"
puts "clock_leaves: $bank_buffers leaf buffers below the inferred gates"
