# Misty-DC cell density over the band
# Usage: DENSITY_ODB=DB.odb DENSITY_REVISION=base|b openroad -exit scripts/cell_density.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_path [expr {[info exists ::env(DENSITY_ODB)] ? $::env(DENSITY_ODB) : ""}]
set revision [expr {[info exists ::env(DENSITY_REVISION)] ? $::env(DENSITY_REVISION) : ""}]
if {![file exists $odb_path] || $revision ni {base b}} {
    puts "cell_density: FAIL, set DENSITY_ODB to a placed database and DENSITY_REVISION to base or b"
    exit 1
}
set cap [dict get {base 62.0 b 66.0} $revision]
set grid 100.0

read_db $odb_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join $root flow scripts floorplan_plan.tcl]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $grid - 1e-6))}]
set rows [expr {int(ceil(($band_top - $band_bottom) / $grid - 1e-6))}]
puts [format "cell_density: %s, revision %s, cap %.0f%%" $odb_path $revision $cap]
puts [format "  band %.2f to %.2f um by %.2f to %.2f um, %d by %d squares of %.0f um" \
    $core_x0 $core_x1 $band_bottom $band_top $columns $rows $grid]

proc box_um {box} {
    global dbu
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# spread an area given per unit length over the columns that an x interval covers
proc add_over_columns {name row x0 x1 height} {
    global core_x0 grid columns
    upvar #0 $name table
    set first [expr {max(0, int(floor(($x0 - $core_x0) / $grid)))}]
    set last [expr {min($columns - 1, int(floor(($x1 - $core_x0 - 1e-9) / $grid)))}]
    for {set column $first} {$column <= $last} {incr column} {
        set left [expr {$core_x0 + $column * $grid}]
        set length [expr {min($x1, $left + $grid) - max($x0, $left)}]
        if {$length > 0} {
            set table($column,$row) [expr {$table($column,$row) + $length * $height}]
        }
    }
}

# spread a box over the squares it covers, clipped to the band
proc add_box {name x0 y0 x1 y1} {
    global band_bottom band_top grid rows
    set y0 [expr {max($y0, $band_bottom)}]
    set y1 [expr {min($y1, $band_top)}]
    if {$y1 <= $y0} {
        return
    }
    set first [expr {int(floor(($y0 - $band_bottom) / $grid))}]
    set last [expr {min($rows - 1, int(floor(($y1 - $band_bottom - 1e-9) / $grid)))}]
    for {set row $first} {$row <= $last} {incr row} {
        set bottom [expr {$band_bottom + $row * $grid}]
        set height [expr {min($y1, $bottom + $grid) - max($y0, $bottom)}]
        if {$height > 0} {
            add_over_columns $name $row $x0 $x1 $height
        }
    }
}

for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set free($column,$row) 0.0
        set cells($column,$row) 0.0
    }
}

# collect what no cell may overlap: macros with their halos, and hard placement blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lassign [box_um $halo] left bottom right top
        set x0 [expr {$x0 - $left}]
        set y0 [expr {$y0 - $bottom}]
        set x1 [expr {$x1 + $right}]
        set y1 [expr {$y1 + $top}]
    }
    lappend obstacles [list $x0 $y0 $x1 $y1]
}
set hard_blockages 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend obstacles [box_um [$blockage getBBox]]
        incr hard_blockages
    }
}

# measure the free area: placement rows less the obstacles
foreach site_row [$block getRows] {
    lassign [box_um [$site_row getBBox]] rx0 ry0 rx1 ry1
    if {$ry1 <= $band_bottom || $ry0 >= $band_top} {
        continue
    }
    set covered {}
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$y0 < $ry1 && $y1 > $ry0 && $x0 < $rx1 && $x1 > $rx0} {
            lappend covered [list [expr {max($x0, $rx0)}] [expr {min($x1, $rx1)}]]
        }
    }
    set x $rx0
    foreach interval [lsort -real -index 0 $covered] {
        lassign $interval x0 x1
        if {$x0 > $x} {
            add_box free $x $ry0 $x0 $ry1
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $rx1} {
        add_box free $x $ry0 $rx1 $ry1
    }
}

# add up the standard cells
# Fill and decap cells take whatever space is left after routing, so they are not counted.
set total_cells 0.0
set total_taps 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y1 <= $band_bottom || $y0 >= $band_top} {
        continue
    }
    add_box cells $x0 $y0 $x1 $y1
    set area [expr {($x1 - $x0) * (min($y1, $band_top) - max($y0, $band_bottom))}]
    set total_cells [expr {$total_cells + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set total_taps [expr {$total_taps + $area}]
    }
}
if {$unplaced} {
    puts "cell_density: FAIL, $unplaced standard cells are not placed"
    exit 1
}
set total_free 0.0
foreach key [array names free] {
    set total_free [expr {$total_free + $free($key)}]
}
puts [format "  band: %.0f um2 of cells (taps %.0f um2) on %.0f um2 free for cells, %.1f%%; %d hard blockages" \
    $total_cells $total_taps $total_free [expr {100.0 * $total_cells / $total_free}] $hard_blockages]

# judge each square
# A square with under a fifth of its area free for cells (beside a macro or a blockage) is printed but judged only
# if at least 2,000 um2 of it are free, so that a few cells in a sliver of rows do not decide the check.
set judged {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set left [expr {$core_x0 + $column * $grid}]
        set bottom [expr {$band_bottom + $row * $grid}]
        set area [expr {(min($core_x1, $left + $grid) - $left) * (min($band_top, $bottom + $grid) - $bottom)}]
        if {$free($column,$row) <= 0} {
            set mark($column,$row) "-"
            continue
        }
        set percent [expr {100.0 * $cells($column,$row) / $free($column,$row)}]
        if {$free($column,$row) < 0.2 * $area && $free($column,$row) < 2000.0} {
            set mark($column,$row) [format "(%.0f)" $percent]
            continue
        }
        set over [expr {$percent > $cap}]
        set mark($column,$row) [format "%.0f%s" $percent [expr {$over ? "*" : ""}]]
        lappend judged [list $percent $column $row $left $bottom [expr {min($core_x1, $left + $grid)}] \
            [expr {min($band_top, $bottom + $grid)}]]
    }
}

# print the map, north at the top
puts "  map: percent of each square's free area in cells, west to east; * over the cap, (n) not judged, - no rows"
set header [format "  %-15s" "y \\ x (um)"]
for {set column 0} {$column < $columns} {incr column} {
    append header [format "%6.0f" [expr {$core_x0 + $column * $grid}]]
}
puts $header
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set bottom [expr {$band_bottom + $row * $grid}]
    set line [format "  %6.1f-%-8.1f" $bottom [expr {min($band_top, $bottom + $grid)}]]
    for {set column 0} {$column < $columns} {incr column} {
        append line [format "%6s" $mark($column,$row)]
    }
    puts $line
}

# list the worst squares, then every square over the cap
proc square_text {entry} {
    lassign $entry percent column row x0 y0 x1 y1
    global cells free
    return [format "square c%d/r%d at %.0f-%.0f, %.0f-%.0f um: %.1f%% (%.0f um2 of cells on %.0f um2 free)" \
        $column $row $x0 $x1 $y0 $y1 $percent $cells($column,$row) $free($column,$row)]
}
set judged [lsort -real -decreasing -index 0 $judged]
puts "  worst squares"
foreach entry [lrange $judged 0 4] {
    puts "        [square_text $entry]"
}
set failures 0
foreach entry $judged {
    if {[lindex $entry 0] > $cap} {
        puts "  FAIL  [square_text $entry]"
        incr failures
    }
}
if {![llength $judged]} {
    puts "cell_density: FAIL, no square of the band has free area"
    exit 1
}
if {$failures} {
    puts [format "cell_density: FAIL, %d of %d squares over %.0f%%" $failures [llength $judged] $cap]
    exit 1
}
puts [format "cell_density: pass, %d squares at most %.0f%%" [llength $judged] $cap]
