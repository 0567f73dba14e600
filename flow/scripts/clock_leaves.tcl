# Misty-DC core clock leaf trees
# Sourced by flow/scripts/clock_trunk.tcl with the list of drivers in ::leaf_drivers. Below every driver (a plane-gate
# clone, an ungated driver or the AXI leaf) the same four levels are drawn:
#   L0   clkbuf_16 beside the driver, so that the driver itself drives only a short wire
#   L1   clkbuf_16 at the centre of its group of L2 buffers and gates
#   L2   clkbuf_16 at the centre of its group of leaves, or an inferred clock gate (sdlclkp_4)
#   leaf clkbuf_16 for at most 24 registers or for one SRAM clock pin, or below a gate a clkbuf_16 beside it
#        for at most 32 of its registers
# Every sink is therefore four cells below its driver, and a gated register sits no deeper than an ungated one: the
# inferred gate takes the place of an L2 buffer, as the specification's clock tree asks. A gate drives only the
# buffer beside it, because a sdlclkp_4 meets the 0.24 ns clock slew limit at the slow corner only on a short net.
# Each group is cut from its sinks by halving the longer side at the median until it holds few enough sinks in a
# small enough square, so every level drives only its own part of the slice. An inferred gate whose registers spread
# over the band gets one clone for each group of its registers; every clone takes the gate's enable and test enable
# and hangs on the ungated driver of the slice where it stands.

# split a list of {x y item} into groups of at most size items, each no wider or taller than span um, by halving
# the longer side at the median
# Items on the two sides of the CLUT column's west edge (::door_x) never share a group, so that no clock net of a
# level joins them: every net that crosses that edge takes one of the few horizontal tracks in the strip above the
# CLUTs and the channel under them (specification, Wire budgets). In run 035, 74 clock nets of revision B crossed it.
proc leaf_groups {items size {span 1e9}} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    if {[info exists ::door_x]} {
        set west {}
        set east {}
        foreach item $items {
            if {[lindex $item 0] < $::door_x} {
                lappend west $item
            } else {
                lappend east $item
            }
        }
        if {[llength $west] && [llength $east]} {
            return [concat [leaf_groups $west $size $span] [leaf_groups $east $size $span]]
        }
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]

    # cut at a multiple of the group size, so that the groups come out full, or in half when only the span is over
    set groups [expr {int(ceil([llength $items] / double($size)))}]
    set cut [expr {int(ceil($groups / 2.0)) * $size}]
    if {$cut >= [llength $items]} {
        set cut [expr {[llength $items] / 2}]
    }
    return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [leaf_groups [lrange $sorted $cut end] $size $span]]
}

# centre of a group of {x y item}
proc group_centre {group} {
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# the smallest clock buffer that drives the given pins from where the buffer stands with at most about 0.2 ns of
# slew at the slow corner: the pins' capacitance and 0.215 fF for each um of wire, the wire taken as the half
# perimeter of the pins and the buffer, longer by a twentieth for each pin beyond two
proc leaf_size {buffer pins} {
    set plan_dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [inst_centre $buffer] x0 y0
    set xs [list $x0]
    set ys [list $y0]
    set load 0.0
    foreach iterm $pins {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $plan_dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $plan_dbu}]
            set load [expr {$load + 0.02}]
            continue
        }
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
        set name [$master getName]
        if {[string match *clkbuf_16 $name]} {
            set load [expr {$load + 0.0075}]
        } elseif {[string match *clkbuf* $name] || [string match *sdlclkp* $name]} {
            set load [expr {$load + 0.004}]
        } else {
            set load [expr {$load + 0.0018}]
        }
    }
    set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
        * (1.0 + 0.05 * max(0, [llength $pins] - 2))}]
    set load [expr {$load + 0.000215 * $wire}]
    foreach {limit master} {0.02 sky130_fd_sc_hd__clkbuf_2 0.035 sky130_fd_sc_hd__clkbuf_4 0.055 sky130_fd_sc_hd__clkbuf_8} {
        if {$load <= $limit} {
            return $master
        }
    }
    return sky130_fd_sc_hd__clkbuf_16
}

# add a buffer of the given master at the centre of a group, or at the point given, drive it from the net from,
# move the group's pins onto it, and return {x y input-pin} of the new buffer
proc leaf_buffer {name master from group {point {}} {anywhere 0}} {
    set block [ord::get_db_block]
    if {![llength $point]} {
        set point [group_centre $group]
    }
    lassign $point x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_near $buffer $x $y $anywhere
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $net
    set pins {}
    foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
        lappend pins $iterm
    }
    # size the buffer for its load where it stands, and place it again for its new width
    set sized [leaf_size $buffer $pins]
    if {$sized ne $master} {
        $buffer swapMaster [[ord::get_db] findMaster $sized]
        place_near $buffer $x $y $anywhere
    }
    lassign [inst_centre $buffer] buffer_x buffer_y
    return [list $buffer_x $buffer_y [$buffer findITerm A]]
}

# split an inferred gate's registers into groups by place; the gate, made a sdlclkp_4, keeps the first group and a
# clone takes each other group, each with a clkbuf_16 beside it that drives the group; return {x y CLK-pin} of each
# gate
proc split_gate {gate} {
    set block [ord::get_db_block]
    set net [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [sink_centre $iterm] x y
            lappend registers [list $x $y $iterm]
        }
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    $gate swapMaster $master
    dict set ::leaf_gates [$gate getName] 1
    set enable [[$gate findITerm GATE] getNet]
    set test [[$gate findITerm SCE] getNet]
    set clock [[$gate findITerm CLK] getNet]
    set gates {}
    set index 0
    foreach group [leaf_groups $registers $::gate_size $::gate_span] {
        if {$index == 0} {
            set cell $gate
            set gated $net
        } else {
            set cell [odb::dbInst_create $block $master [$gate getName]_c$index]
            dict set ::leaf_gates [$cell getName] 1
            [$cell findITerm GATE] connect $enable
            if {$test ne "NULL"} {
                [$cell findITerm SCE] connect $test
            }
            [$cell findITerm CLK] connect $clock
            set gated [odb::dbNet_create $block [$gate getName]_c${index}_gclk]
            $gated setSigType CLOCK
            [$cell findITerm GCLK] connect $gated
            incr ::leaf_clones
        }
        lassign [group_centre $group] x y
        place_near $cell [expr {$x - 6.0}] $y
        # the clkbuf_16 beside the gate drives the group
        foreach item $group {
            set iterm [lindex $item 2]
            if {[$iterm getNet] ne $gated} {
                $iterm disconnect
                $iterm connect $gated
            }
        }
        leaf_buffer clock_gate_[$cell getId]_leaf sky130_fd_sc_hd__clkbuf_16 $gated $group [list [expr {$x + 6.0}] $y]
        incr ::gate_leaves
        lassign [inst_centre $cell] cell_x cell_y
        lappend gates [list $cell_x $cell_y [$cell findITerm CLK]]
        incr index
    }
    return $gates
}

# build the four levels below one driver net
proc build_leaves {net prefix} {
    set registers {}
    set leaves {}
    set gate_items {}
    set gates 0
    set macro_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [sink_centre $iterm] x y
        if {[string match *sdlclkp* [$master getName]]} {
            lappend gate_items [list $x $y $iterm]
            incr gates
        } elseif {[$master isBlock]} {
            lappend macro_pins [list $x $y $iterm]
        } else {
            lappend registers [list $x $y $iterm]
        }
    }

    # leaves: clkbuf_8 for the registers, the inferred gates and their clones, clkbuf_16 for each SRAM clock pin
    set index 0
    foreach group [leaf_groups $registers 24 $::leaf_span] {
        if {[llength $group]} {
            lappend leaves [leaf_buffer ${prefix}_leaf_[incr index] sky130_fd_sc_hd__clkbuf_16 $net $group]
        }
    }
    foreach pin $macro_pins {
        lappend leaves [leaf_buffer ${prefix}_leaf_[incr index] sky130_fd_sc_hd__clkbuf_16 $net [list $pin] {} 1]
    }

    # L2 and L1 at the centres of their groups, with a fanout that spreads the leaves evenly over two levels
    set fanout [expr {min($::level_fanout, max(2, int(ceil(sqrt([llength $leaves] + [llength $gate_items])))))}]
    set level2 {}
    set index 0
    foreach group [leaf_groups $leaves $fanout $::level2_span] {
        if {![llength $group]} {
            continue
        }
        lappend level2 [leaf_buffer ${prefix}_l2_[incr index] sky130_fd_sc_hd__clkbuf_16 $net $group]
    }
    set level1 {}
    set index 0
    foreach group [leaf_groups [concat $level2 $gate_items] $fanout $::level1_span] {
        lappend level1 [leaf_buffer ${prefix}_l1_[incr index] sky130_fd_sc_hd__clkbuf_16 $net $group]
    }

    # L0 beside the driver
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [inst_centre $driver] driver_x driver_y
    set index 0
    foreach group [leaf_groups $level1 $::level0_fanout] {
        incr index
        leaf_buffer ${prefix}_l0_$index sky130_fd_sc_hd__clkbuf_16 $net $group [list [expr {$driver_x + 6.0 * $index}] [expr {$driver_y - 3.0}]]
    }
    return [list [llength $registers] [llength $macro_pins] $gates [llength $leaves] \
        [llength $level2] [llength $level1] $index]
}

# split the inferred gates first, and hang each gate and clone on the ungated driver of the slice where it stands
# group limits: a leaf takes at most 24 registers within 150 um, a gate's buffer at most 32 within 200 um; L2 and L1
# buffers take at most 6 loads within 200 and 300 um, and an L0 buffer at most 6
set ::leaf_span 150.0
set ::door_x $clut0_x
set ::gate_size 32
set ::gate_span 200.0
set ::gate_leaves 0
set ::level_fanout 6
set ::level2_span 200.0
set ::level1_span 300.0
set ::level0_fanout 6
set ::leaf_gates [dict create]
set ::leaf_clones 0
set inferred 0
foreach driver $::leaf_drivers {
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]
                && ![dict exists $::leaf_gates [[$iterm getInst] getName]]} {
            incr inferred
            foreach gate [split_gate [$iterm getInst]] {
                lassign $gate x y pin
                set ungated [lindex $::slice_ungated [slice_of $x]]
                if {$ungated ne ""} {
                    $pin disconnect
                    $pin connect $ungated
                }
            }
        }
    }
}
set leaf_totals [lrepeat 7 0]
foreach driver $::leaf_drivers {
    set counts [build_leaves $driver clock_leaf_[$driver getName]]
    set leaf_totals [lmap total $leaf_totals count $counts {expr {$total + $count}}]
}
lassign $leaf_totals registers srams gates leaves level2 level1 level0
puts "clock_leaves: $registers registers, $srams SRAM clock pins, $inferred inferred gates with $::leaf_clones clones"
puts "clock_leaves: $level0 L0, $level1 L1, $level2 L2 buffers and $gates gates, $leaves leaf buffers and $::gate_leaves gate buffers"
