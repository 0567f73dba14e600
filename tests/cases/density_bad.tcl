# Cell density check, bad input
# Stacks 10,000 um2 of the band's standard cells into the square at the band's west end, halfway up, so that the
# density check must fail on that square. Its label goes to BAD_ODB.square.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] .. .. flow scripts floorplan_plan.tcl]
set grid 100.0

# pick the square
set row [expr {int(floor(($band_top - $band_bottom) / 2 / $grid))}]
set square_x [expr {round(($core_x0 + $grid / 2) * $dbu)}]
set square_y [expr {round(($band_bottom + ($row + 0.5) * $grid) * $dbu)}]

# move cells from the rest of the band onto its centre
set moved 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match *__decap_* [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $band_bottom * $dbu || [$box yMax] > $band_top * $dbu || [$box xMin] < ($core_x0 + $grid) * $dbu} {
        continue
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $square_x $square_y
    incr moved
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {$area >= $grid * $grid} {
        break
    }
}

set label "c0/r$row"
puts [format "density_bad: moved %d cells (%.0f um2) into square %s" $moved $area $label]
write_db $::env(BAD_ODB)
set file [open $::env(BAD_ODB).square w]
puts $file $label
close $file
