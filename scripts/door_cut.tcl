# Misty-DC: the nets that cross the CLUT column's west edge
# Usage: DOOR_ODB=DB.odb openroad -exit scripts/door_cut.tcl
#
# Every net that joins band cells on the two sides of that edge takes one of the few horizontal tracks in the strip
# above the CLUTs and the channel under them (specification, Floorplan, Wire budgets). This report counts them on a
# placed or routed database, by kind: clock nets, nets that reach the other side only through a scan input (scan),
# nets driven by a buffer of the placer's or the repair's (repair), and the rest (logic). It then lists the crossing
# nets other than clock nets by unit: each net is traced back through buffers to the cell that drives it and forward
# through buffers to the cells that read it, and counts once for each pair of the driver's unit and a reader's unit
# (so one net can count for several pairs); a unit is the first level of the instance name, and a cell without one
# counts as top. Last it gives each unit's cell area in the band west of the edge, in the strip above the CLUTs, in
# the CLUT channel and in the east column (taps, fill, decap and diodes left out). It is a report, not a check: it
# fails only when it cannot read the database.

if {![info exists ::env(DOOR_ODB)] || ![file exists $::env(DOOR_ODB)]} {
    puts "door_cut: FAIL: no database (DOOR_ODB)"
    exit 1
}
read_db $::env(DOOR_ODB)
source [file join [file dirname [info script]] .. flow scripts floorplan_plan.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the cell that drives a net, traced back through buffers, or the port that drives it
proc door_is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_} [[$inst getMaster] getName]]
}
proc door_unit {inst} {
    set parts [split [$inst getName] /]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}
proc door_driver_unit {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[llength [$net getBTerms]] && [$net getSigType] ne "CLOCK"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return "port [$bterm getName]"
                }
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        if {![door_is_buffer $driver]} {
            return [door_unit $driver]
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [door_unit $driver]
        }
        set net $input
    }
    puts "door_cut: FAIL: no driver found within 100 buffers of [$net getName]"
    exit 1
}
# the units of the cells that read a net, traced forward through buffers (scan inputs and diodes left out)
proc door_reader_units {net depth} {
    if {$depth > 100} {
        puts "door_cut: FAIL: readers of [$net getName] lie more than 100 buffers deep"
        exit 1
    }
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match ANTENNA* [$inst getName]] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        if {[door_is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend units {*}[door_reader_units [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend units [door_unit $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend units "port"
        }
    }
    return [lsort -unique $units]
}

set counts [dict create clock 0 scan 0 repair 0 logic 0]
set pairs [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set west 0
    set east 0
    set scan_west 0
    set scan_east 0
    set kind logic
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match ANTENNA* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$y < $band_bottom - 2.0 || $y > $band_top + 2.0} {
            continue
        }
        set east_side [expr {$x >= $clut0_x}]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {$east_side} {
                set scan_east 1
            } else {
                set scan_west 1
            }
            continue
        }
        if {$east_side} {
            set east 1
        } else {
            set west 1
        }
        if {[$iterm isOutputSignal] && [regexp {^(place|wire|rebuffer|split|max_length|repair)} \
                [lindex [split [$inst getName] /] end]]} {
            set kind repair
        }
    }
    if {[$net getSigType] eq "CLOCK"} {
        set kind clock
    }
    if {$west && $east} {
        dict incr counts $kind
        if {$kind ne "clock"} {
            set driver_unit [door_driver_unit $net]
            foreach reader_unit [door_reader_units $net 0] {
                dict incr pairs "$driver_unit -> $reader_unit"
            }
        }
    } elseif {($west || $scan_west) && ($east || $scan_east)} {
        dict incr counts scan
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "door_cut: %d nets cross the CLUT column's west edge (x = %.2f um) in the band: %s" $total $clut0_x \
    [join [lmap {kind count} $counts {expr {"$kind $count"}}] ", "]]
puts "door_cut: crossing nets other than clock nets by driving unit -> reading unit, traced through buffers:"
set listed {}
dict for {pair count} $pairs {
    lappend listed [list $pair $count]
}
foreach entry [lsort -index 1 -integer -decreasing $listed] {
    puts [format "door_cut: %5d  %s" [lindex $entry 1] [lindex $entry 0]]
}

# cell area by unit and part of the band
set areas [dict create]
set parts {west strip channel east}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {tap|fill|decap|ANTENNA|diode} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < $band_bottom - 2.0 || $y > $band_top + 2.0} {
        continue
    }
    if {$x < $clut0_x} {
        set part west
    } elseif {$x >= $clut_x1} {
        set part east
    } elseif {$y > $clut_top} {
        set part strip
    } else {
        set part channel
    }
    set unit [door_unit $inst]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    foreach key [list "$unit $part" "all $part"] {
        dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
    }
}
puts "door_cut: cell area in um2 by unit: west of the edge, strip above the CLUTs, CLUT channel, east column"
set units [lsort -unique [lmap key [dict keys $areas] {lindex $key 0}]]
foreach unit [concat [lsearch -all -inline -not $units all] all] {
    set row {}
    foreach part $parts {
        lappend row [expr {[dict exists $areas "$unit $part"] ? [dict get $areas "$unit $part"] : 0.0}]
    }
    if {[tcl::mathop::+ {*}$row] >= 500.0 || $unit eq "all"} {
        puts [format "door_cut: %-22s %9.0f %9.0f %9.0f %9.0f" $unit {*}$row]
    }
}
