# Misty-DC read path of the SRAMs
# Every SRAM gives its read data after the falling edge, so each dout1 bit is captured by a register beside its pin.
# These registers are placed here, before global placement, on the band side of the read port, and held fixed
# through global placement; legalization and repair may then move them (flow/scripts/global_place_hooks.tcl). The
# capture rows of the CLUT channel are blocked for the placer, so that the capture registers of the south macros
# under the CLUTs have them to themselves; legalization may put the drivers of those macros' inputs there later.
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]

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
        foreach step $::read_path_steps {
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

# try sites outward from the wanted one, up to 48 sites each way
set ::read_path_steps 0
for {set offset 1} {$offset <= 48} {incr offset} {
    lappend ::read_path_steps $offset -$offset
}

# note the sites that taps and other placed cells hold
set ::read_path_occupied [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend ::read_path_occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# capture registers of every SRAM on the three rows beyond its read edge, bits taking the rows in turn
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    set macro_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2.0 / $plan_dbu}]
    set placed 0
    set fenced 0
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout1\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $plan_dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $plan_dbu}]
        if {$y > $macro_y} {
            set row_y [expr {$core_y0 + ceil(([$macro_box yMax] / $plan_dbu + 2.0 - $core_y0) / 2.72) * 2.72 + ($bit % 3) * 2.72}]
        } else {
            set row_y [expr {$core_y0 + floor(([$macro_box yMin] / $plan_dbu - 2.0 - $core_y0) / 2.72) * 2.72 - (1 + $bit % 3) * 2.72}]
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock] || ![[$cell getMaster] isSequential]} {
                continue
            }
            place_read_cell $cell $x $row_y
            incr placed
            if {$row_y < $capture_y1 && $x > $clut0_x && $x < $clut_x1} {
                incr fenced
            }
        }
    }
    puts "read_path: [$macro getName], $placed capture registers beside dout1, $fenced of them in the CLUT channel"
}

# block the rest of the capture rows in the CLUT channel, and the driver rows of the edge channels, until global
# placement ends; repair then puts the SRAM input drivers there
set blocked {}
set gp_boxes [concat [list [list $clut0_x $band_bottom $clut_x1 $capture_y1]] $driver_boxes]
# keep the base's band east of revision B's edge free too, so that global placement fills the band as in revision B
# With that width open, the placer spread the mixer into the wider east column and plane 0's pixel buffer into the
# strip above the CLUTs, and the base's first global route ended with 1,103 overflow against revision B's 652
# (run 060). With this width blocked, 580 (run 063); with the CLUTs moved 84.64 um east instead, 682 (run 061).
if {$core_x1 > $revision_b_core_x1 + 1.0} {
    lappend gp_boxes [list $revision_b_core_x1 $band_bottom $core_x1 $band_top]
}
foreach box $gp_boxes {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $plan_dbu)}] [expr {round($y0 * $plan_dbu)}] \
        [expr {round($x1 * $plan_dbu)}] [expr {round($y1 * $plan_dbu)}]]
    lappend blocked [$blockage getId]
}
odb::dbStringProperty_create $block misty_placement_blockages $blocked
