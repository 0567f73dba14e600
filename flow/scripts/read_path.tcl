# Misty-DC read path of the line buffers in the edge channels
# The capture registers and the read select are placed here, before global placement, which handles regions this
# thin badly. They are held fixed through global placement and released for legalization and repair afterwards
# (flow/scripts/global_place_hooks.tcl).
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]

# find a line buffer macro's capture registers, the registers loaded from its dout1
proc capture_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && ![[$cell getMaster] isBlock] && [[$cell getMaster] isSequential]} {
                lappend registers $cell
            }
        }
    }
    return $registers
}

# find the read select of a plane: the logic between its capture registers and the module's output, with the
# select decode and the select registers that feed it
proc read_select_cells {plane captures} {
    set prefix u_line_buffer$plane/
    set known [dict create]
    foreach cell $captures {
        dict set known [$cell getName] capture
    }

    # follow the capture outputs forward through the module's logic
    set cone {}
    set front $captures
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    set sink [$load getInst]
                    set name [$sink getName]
                    if {![$load isInputSignal] || [dict exists $known $name] || ![string match $prefix* $name]
                            || [[$sink getMaster] isBlock] || [[$sink getMaster] isSequential]} {
                        continue
                    }
                    dict set known $name cone
                    lappend cone $sink
                    lappend next $sink
                }
            }
        }
        set front $next
    }

    # follow the cone's other inputs back to the select registers
    set select {}
    set front $cone
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$input getNet] getITerms] {
                    set source [$driver getInst]
                    set name [$source getName]
                    if {![$driver isOutputSignal] || [dict exists $known $name] || ![string match $prefix* $name]
                            || [[$source getMaster] isBlock]} {
                        continue
                    }
                    dict set known $name select
                    lappend select $source
                    if {![[$source getMaster] isSequential]} {
                        lappend next $source
                    }
                }
            }
        }
        set front $next
    }
    return [concat $cone $select]
}

proc cell_area {cells} {
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# place a cell with its centre near x (um) in the row whose bottom is y (um), on the first free sites, and hold it
proc place_read_cell {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set row_y [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $row_y || [$box xMin] > round($x * $dbu) || [$box xMax] < round($x * $dbu)} {
            continue
        }
        set site [[$row getSite] getWidth]
        set wanted [expr {round((round($x * $dbu) - $width / 2 - [$box xMin]) / double($site))}]
        set last [expr {([$box xMax] - [$box xMin] - $width) / $site}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16} {
            set index [expr {$wanted + $step}]
            if {$index < 0 || $index > $last} {
                continue
            }
            set left [expr {[$box xMin] + $index * $site}]
            set free 1
            foreach span [expr {[dict exists $::read_path_occupied $row_y] ? [dict get $::read_path_occupied $row_y] : {}}] {
                if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
                    set free 0
                    break
                }
            }
            if {$free} {
                dict lappend ::read_path_occupied $row_y [list $left [expr {$left + $width}]]
                $inst setOrient [$row getOrient]
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                odb::dbBoolProperty_create $inst misty_read_path 1
                return
            }
        }
    }
    error "read_path: no free sites at $y um for [$inst getName] near $x um"
}

# note the sites that taps and other placed cells hold in the channel rows
set ::read_path_occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ([$box yMin] > round($north_top * $plan_dbu) || [$box yMax] < round($south_bottom * $plan_dbu))} {
        dict lappend ::read_path_occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# rows of the edge channels, clear of the macros' 2 um halo
set north_rows_y0 [expr {$core_y0 + ceil(($north_top + 2.0 - $core_y0) / 2.72) * 2.72}]
set north_rows [expr {int(($core_y1 - $north_rows_y0) / 2.72 + 1e-6)}]
set south_rows_y1 [expr {$core_y0 + floor(($south_bottom - 2.0 - $core_y0) / 2.72) * 2.72}]
set south_rows [expr {int(($south_rows_y1 - $core_y0) / 2.72 + 1e-6)}]

foreach plane {0 1} {
    # capture registers on the two channel rows next to their dout1 pins, even and odd bits on alternate rows
    # The SRAM drives dout1 after the falling edge, so the capture path has half a cycle and no room for a long wire.
    if {$plane == 0} {
        set capture_y [list $north_rows_y0 [expr {$north_rows_y0 + 2.72}]]
    } else {
        set capture_y [list [expr {$south_rows_y1 - 2.72}] [expr {$south_rows_y1 - 5.44}]]
    }
    set captures {}
    for {set index 0} {$index < 3} {incr index} {
        set macro [$block findInst u_line_buffer$plane/u_ram$index/u_macro]
        foreach iterm [$macro getITerms] {
            if {![regexp {^dout1\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $plan_dbu}]
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && ![[$cell getMaster] isBlock] && [[$cell getMaster] isSequential]} {
                    place_read_cell $cell $x [lindex $capture_y [expr {$bit % 2}]]
                    lappend captures $cell
                }
            }
        }
    }
    puts "read_path: plane $plane, [llength $captures] capture registers beside their dout1 pins"

    # read select in the channel where its 32 outputs leave: plane 0 over the north row's gap, plane 1 at the
    # south row's east end
    # The select sits beside the capture registers, so that 32 nets cross the row instead of 96. Its cells are
    # spread over a block of twice their area.
    set select [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [read_select_cells $plane $captures]]
    if {$plane == 0} {
        set centre [expr {([lindex $north_gap 0] + [lindex $north_gap 1]) / 2}]
        set first_row_y $north_rows_y0
        set rows $north_rows
    } else {
        set centre [expr {([lindex $south_east_end 0] + [lindex $south_east_end 1]) / 2}]
        set first_row_y $core_y0
        set rows $south_rows
    }
    set rows_y {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend rows_y [expr {$first_row_y + $row * 2.72}]
    }
    set width [expr {2.0 * [cell_area $select] / ($rows * 2.72)}]
    set x0 [expr {max($core_x0, min($centre - $width / 2, $revision_b_core_x1 - $width))}]
    set x $x0
    set row 0
    foreach cell $select {
        set cell_width [expr {[[$cell getMaster] getWidth] / $plan_dbu}]
        if {$x + $cell_width > $x0 + $width} {
            set x $x0
            incr row
        }
        place_read_cell $cell [expr {$x + $cell_width / 2}] [lindex $rows_y [expr {$row % [llength $rows_y]}]]
        set x [expr {$x + 2 * $cell_width}]
    }
    puts [format "read_path: plane %d, %d read-select cells in %.1f to %.1f um" $plane [llength $select] $x0 [expr {$x0 + $width}]]
}

