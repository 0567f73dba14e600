# Misty-DC macro placement, read-register regions and channel blockages
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]

# place each SRAM by the hierarchy of its instance
# North row R0 puts plane 0's read port (dout1) on the north edge; south row MX puts plane 1's on the south edge.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_line_buffer0/u_ram([0-2])/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $north_x $index] $north_bottom] -orientation R0 -exact
    } elseif {[regexp {^u_line_buffer1/u_ram([0-2])/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $south_x $index] $south_bottom] -orientation MX -exact
    } elseif {[regexp {^u_clut([01])/u_ram/u_macro$} $name -> index]} {
        place_macro -macro_name $name -location [list [lindex $clut_x $index] $clut_bottom] -orientation R0 -exact
    } else {
        error "macros: no place for $name"
    }
    $inst setPlacementStatus FIRM
}

# find a line buffer's read registers: registers loaded from its dout1, directly or through one cell
proc read_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
                continue
            }
            if {[[$cell getMaster] isSequential]} {
                dict set registers [$cell getName] $cell
                continue
            }
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach next [[$output getNet] getITerms] {
                    set master [[$next getInst] getMaster]
                    if {[$next isInputSignal] && ![$master isBlock] && [$master isSequential]} {
                        dict set registers [[$next getInst] getName] [$next getInst]
                        dict set registers [$cell getName] $cell
                    }
                }
            }
        }
    }
    return [dict values $registers]
}

# make a region of one box and put the cells in its group
proc make_region {block name box members} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "macros: region $name holds [llength $members] cells"
}

# edge-channel regions for the read registers, above or below their own macro
foreach plane {0 1} {
    for {set index 0} {$index < 3} {incr index} {
        set macro [$block findInst u_line_buffer$plane/u_ram$index/u_macro]
        if {$plane == 0} {
            set x [lindex $north_x $index]
            set box [list $x [expr {$north_top + 2.72}] [expr {$x + $line_width}] $core_y1]
        } else {
            set x [lindex $south_x $index]
            set box [list $x $core_y0 [expr {$x + $line_width}] [expr {$south_bottom - 2.72}]]
        }
        make_region $block read_registers_plane${plane}_ram$index $box [read_registers $macro]
    }
}

# soft blockages over the mouths of the 11 um gaps, on both sides of each row and between the CLUTs
# Without them the placer packs the mouths with logic and the nets along the gaps overflow there.
set mouth_width 15.0
set mouth_depth 20.0
set gaps {}
foreach x [lrange $north_x 1 end] {
    if {$x - $row_gap - $line_width > [lindex $axi_window 1]} {
        lappend gaps [list [expr {$x - $row_gap}] $x $north_bottom $north_top]
    }
}
foreach x [lrange $south_x 1 end] {
    lappend gaps [list [expr {$x - $row_gap}] $x $south_bottom $south_top]
}
lappend gaps [list [expr {[lindex $clut_x 1] - $row_gap}] [lindex $clut_x 1] $clut_bottom $clut_top]
foreach gap $gaps {
    lassign $gap x0 x1 y0 y1
    set left [expr {$x0 - $mouth_width}]
    set right [expr {$x1 + $mouth_width}]
    create_blockage -region [list $left [expr {$y0 - $mouth_depth}] $right $y0] -soft
    create_blockage -region [list $left $y1 $right [expr {$y1 + $mouth_depth}]] -soft
}
