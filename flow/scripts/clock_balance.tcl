# Misty-DC clock balance after the tree
# Scan shift times clk_core, clk_apb and clk_pix as one group, so each clock's registers must see their clock at
# about the same time, or the paths between the domains miss hold in shift (specification, Clock gating and the
# clock tree). The core clock's drawn tree is the deepest, so clk_apb and clk_pix each get a chain of clock delay
# cells (clkdlybuf4s25_2, about 0.48 ns each at the slow corner) between the port and their root buffer, added one
# at a time while that brings their registers' mean arrival nearer the core clock's. Arrivals are read with the parasitics estimated from the placement, at the slowest corner loaded.
# Sourced after flow/scripts/clock_root.tcl, with the SDC read against the built tree.

# mean rising arrival at the clock pins of a clock's registers
proc misty_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock_balance: no register of $clock has a clock arrival"
    }
    return [expr {$sum / $count}]
}

# add a delay cell between a clock's port and the cells that the port drives (the root buffer that
# flow/scripts/clock_root.tcl put beside the pin, or the delay cells added before), so that the root buffer still
# drives the tree
proc misty_add_delay {clock index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match ${clock}_* [[[lindex $loads 0] getInst] getName]]} {
        error "clock_balance: $clock does not drive its root buffer alone"
    }
    set next [[lindex $loads 0] getInst]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s25_2] ${clock}_balance$index]
    set output [odb::dbNet_create $block ${clock}_balance${index}_clk]
    $output setSigType CLOCK
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $output
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    # the cells stand on the root buffer until the detailed placement after the repair legalizes them
    lassign [$next getLocation] x y
    $cell setOrient [$next getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

set core_arrival [misty_mean_arrival clk_core]
foreach clock {clk_apb clk_pix} {
    set arrival [misty_mean_arrival $clock]
    set start $arrival
    set added 0
    while {$added < 16} {
        set cell [misty_add_delay $clock [expr {$added + 1}]]
        estimate_parasitics -placement
        set next [misty_mean_arrival $clock]
        puts [format "clock_balance: %s at %.3f ns with %d delay cells" $clock $next [expr {$added + 1}]]
        if {abs($core_arrival - $next) >= abs($core_arrival - $arrival)} {
            # the last cell brought it no nearer: take it out again
            set output [[$cell findITerm X] getNet]
            set input [[$cell findITerm A] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            [$cell findITerm A] disconnect
            [$cell findITerm X] disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            break
        }
        set arrival $next
        incr added
    }
    puts [format "clock_balance: %s from %.3f to %.3f ns with %d delay cells, against the core clock's %.3f ns" \
        $clock $start $arrival $added $core_arrival]
}
