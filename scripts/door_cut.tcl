# Misty-DC: the nets that cross the CLUT column's west edge
# Usage: DOOR_ODB=DB.odb openroad -exit scripts/door_cut.tcl
#
# Every net that joins band cells on the two sides of that edge takes one of the few horizontal tracks in the strip
# above the CLUTs and the channel under them (specification, Floorplan, Wire budgets). This report counts them on a
# placed or routed database, by kind: clock nets, nets that reach the other side only through a scan input (scan),
# nets driven by a buffer of the placer's or the repair's (repair), and the rest (logic). It is a report, not a
# check: it fails only when it cannot read the database.

if {![info exists ::env(DOOR_ODB)] || ![file exists $::env(DOOR_ODB)]} {
    puts "door_cut: FAIL: no database (DOOR_ODB)"
    exit 1
}
read_db $::env(DOOR_ODB)
source [file join [file dirname [info script]] .. flow scripts floorplan_plan.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set counts [dict create clock 0 scan 0 repair 0 logic 0]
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
    } elseif {($west || $scan_west) && ($east || $scan_east)} {
        dict incr counts scan
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "door_cut: %d nets cross the CLUT column's west edge (x = %.2f um) in the band: %s" $total $clut0_x \
    [join [lmap {kind count} $counts {expr {"$kind $count"}}] ", "]]
