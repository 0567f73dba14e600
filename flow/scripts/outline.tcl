# Misty-DC outline from the scan-replaced cell area
# The core height is chosen so that the netlist entering placement, with every flip-flop already replaced by its
# scan twin (flow/scripts/scan_replace.tcl runs after the floorplan), fills 42% of the base core less the macros,
# and revision B's width so that it fills 47% of B's core at that height. Both widths are kept in the database,
# where the floorplan scripts of every later stage read them.
set block [ord::get_db_block]

# remove the logic that drives nothing now, as ORFS's floorplan does right after this hook, so that it is not counted
# (run 072: 43 instances, 20 of them flip-flops; counted, they left revision B 2 sites too wide for 47%)
eliminate_dead_logic

set synth_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set synth_area [expr {$synth_area + $area}]

    # leave out a tie cell that only holds clock gates' test enables, which scan replacement removes
    if {[string match sky130_fd_sc_hd__conb_* [$master getName]]} {
        set gate_ties_only 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && !([string match *sdlclkp* [[[$load getInst] getMaster] getName]]
                        && [[$load getMTerm] getName] eq "SCE")} {
                    set gate_ties_only 0
                }
            }
        }
        if {$gate_ties_only} {
            continue
        }
        # ORFS's floorplan gives each load of a tie cell a tie cell of its own (repair_tie_fanout), and scan
        # replacement then removes those of the clock gates' test enables: count one tie cell per other load
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && !([string match *sdlclkp* [[[$load getInst] getMaster] getName]]
                        && [[$load getMTerm] getName] eq "SCE")} {
                    incr loads
                }
            }
        }
        set cell_area [expr {$cell_area + $loads * $area}]
        continue
    }

    # count a flip-flop at its scan twin's area
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> cell]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$cell]
        if {$twin eq "NULL"} {
            error "outline: [$master getName] has no scan twin"
        }
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# height in whole rows of 2.72 um, the nearest to 42%
set rows [expr {int(round(($cell_area / 0.42 + $macro_area) / $::env(CORE_WIDTH_BASE) / 2.72))}]
set core_height [expr {$rows * 2.72}]

# revision B width in whole sites of 0.46 um, the nearest to 47%
set sites_b [expr {int(round(($cell_area / 0.47 + $macro_area) / $core_height / 0.46))}]
set core_width_b [expr {$sites_b * 0.46}]
odb::dbDoubleProperty_create $block misty_core_width_base $::env(CORE_WIDTH_BASE)
odb::dbDoubleProperty_create $block misty_core_width_b $core_width_b

set core_width [expr {$::env(FLOW_VARIANT) eq "b" ? $core_width_b : $::env(CORE_WIDTH_BASE)}]
set core_x0 $::env(CORE_LEFT)
set core_y0 $::env(CORE_BOTTOM)
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_x1 + $::env(RING_MARGIN)}] [expr {$core_y1 + $core_y0}]]
puts [format "outline: %.0f um2 of synthesized cells, %.0f um2 with scan flip-flops" $synth_area $cell_area]
puts [format "outline: %.0f um2 of cells, %.0f um2 of macros, core %.2f x %.2f um (%d rows), %.1f%% of the core less macros" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts [format "outline: revision B core %.2f um wide (%d sites), %.2f um narrower than the base" \
    $core_width_b $sites_b [expr {$::env(CORE_WIDTH_BASE) - $core_width_b}]]
