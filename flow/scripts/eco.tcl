# Misty-DC ECO round on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb

# keep the repair to the cells that the flow uses
# Without the platform's list the repair sized a buffer to a probe cell, whose met5 pad broke the grid check.
set_dont_use $::env(DONT_USE_CELLS)
# nor the two weakest buffers: a net that the repair makes has no parasitics until it is routed, so the repair sizes
# its driver for the pins' load alone; run 056's round put a clkbuf_1 on a net that it routed to 838 fF (15.5 ns of
# slew) and a clkbuf_2 and a buf_2 on nets of 409 and 572 fF. Estimates for those nets cannot be had: with the
# resizer's placement estimate made before the extracted parasitics are read, the repair stops on EST-0104
# (inconsistent parasitics state).
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2}

# time with sign-off's func mode, in which scan_en and scan_mode are held at 0
# Hold in shift is left to the tree stage: sign-off's port-delay helper takes one set of constraints a session.
set ::clock_tree_built 1
source $::env(MISTY_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# read sign-off's parasitics, one file a corner
foreach {corner spef} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    puts "eco: reading $spef.spef for corner $corner"
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef.spef
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    puts "eco: slew violations [sta::max_slew_violation_count]"
    puts "eco: capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report "before the repair"

# the way the routes are redone: "incremental" keeps every wire that the repair did not touch and routes only the
# touched nets again; "full" removes every signal wire and routes the whole block again
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$eco_route ni {incremental full}} {
    error "eco: ECO_ROUTE must be incremental or full, not $eco_route"
}
puts "eco: route mode $eco_route"

# a signal net's pins, as a sorted list of instance/pin names
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port/[$bterm getName]"
    }
    return [lsort $pins]
}

# note each instance's master and place, and each signal net's pins, before the repair
set block [ord::get_db_block]
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_before($name) [[$inst getMaster] getName]
    set place_before($name) "[$inst getLocation] [$inst getOrient]"
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [eco_net_pins $net]
    }
}

# repair against the extracted parasitics
# The fill cells go first, so that new cells find sites.
# With ECO_REPAIR=antenna the round changes no cell: every wire stays, and the detailed route step only repairs the
# antennas after routing (flow/Makefile) and whatever violations the route had left. With ECO_REPAIR=timing it
# repairs design rules, setup and hold first, and routes the nets that this touched again.
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "timing"}]
if {$eco_repair ni {timing antenna}} {
    error "eco: ECO_REPAIR must be timing or antenna, not $eco_repair"
}
if {$eco_repair eq "antenna" && $eco_route ne "incremental"} {
    error "eco: ECO_REPAIR=antenna keeps every wire, so it needs ECO_ROUTE=incremental"
}
puts "eco: repair $eco_repair"
remove_fillers
if {$eco_repair eq "timing"} {
    repair_design -verbose
    # No gate cloning: on run 052's and 053's revision B the repair cloned a clkbuf_16 whose loads lie up to
    # 2,127 um apart (run 054), a wire that the incremental route would have to lay across the band.
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_gate_cloning -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
}
eco_report "after the repair, before routing"

# legalize the new and resized cells, with the cells around them free to make room
# With every other cell locked, legalization moved 225 (revision B) and 273 (base) of the new and resized cells of
# run 053 by 20 um or more, up to 508 um, because the band near the SRAM pins has no gap for a cell that grew by a site
# or two. So every unchanged cell within ECO_WINDOW_X um and ECO_WINDOW_ROWS rows of a new or resized cell stays free
# and may shift; every other cell is locked around the placer and unlocked after it, so that the placement that was
# timed stands. A cell that shifts has its nets routed again, like a touched net. The antenna diodes stay locked:
# freed in a window of 30 um and 3 rows, the placer moved 468 of them by 20 um or more (revision B of run 053), while
# the other freed cells moved less than 20 um, all but one (runs/056).
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x [expr {int([expr {[info exists ::env(ECO_WINDOW_X)] ? $::env(ECO_WINDOW_X) : 20}] * $dbu)}]
set window_y [expr {[expr {[info exists ::env(ECO_WINDOW_ROWS)] ? $::env(ECO_WINDOW_ROWS) : 2}] * $row_height}]
array set changed_bins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend changed_bins([expr {$x / $window_x}],[expr {$y / $window_y}]) [list $x $y]
}
proc eco_near_changed {x y} {
    upvar window_x window_x window_y window_y changed_bins changed_bins
    set bx [expr {$x / $window_x}]
    set by [expr {$y / $window_y}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$bx + $dx}],[expr {$by + $dy}]
            if {![info exists changed_bins($key)]} {
                continue
            }
            foreach point $changed_bins($key) {
                lassign $point cx cy
                if {abs($cx - $x) <= $window_x && abs($cy - $y) <= $window_y} {
                    return 1
                }
            }
        }
    }
    return 0
}
set locked {}
set free_neighbours 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" && [eco_near_changed $x $y]} {
        incr free_neighbours
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: $free_neighbours unchanged cells free to shift within [expr {$window_x / double($dbu)}] um and\
    [expr {$window_y / $row_height}] rows of a new or resized cell"
source [file join [file dirname [info script]] place_hooks.tcl]
array set place_repair {}
array set orient_repair {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        set place_repair([$inst getName]) [$inst getLocation]
        set orient_repair([$inst getName]) [$inst getOrient]
    }
}
# A new buffer that the placer can only put far from where the repair put it (a repeater placed over an SRAM, or
# beside one whose rows are full) would lay a new wire across the macro: on run 053 the round's legalization put 152
# (revision B) and 177 (base) new cells 20 um or more away, most of them repeaters on line buffer 0's write nets taken
# from the strip above the north row to the band, across the SRAM (runs/056). Such buffers are taken out again:
# the free cells go back to where the repair left them, the buffers that moved ECO_FAR_BUFFER um or more are
# removed, and the placer runs again, at most nine times in all (the ninth without checks). An unchanged cell freed round a new one that the
# placer moved as far (from the strip above the north row to the band, in the same runs) is locked where it was.
set far_limit [expr {[info exists ::env(ECO_FAR_BUFFER)] ? $::env(ECO_FAR_BUFFER) : 40}]
proc eco_distance {name} {
    upvar block block place_repair place_repair
    lassign $place_repair($name) x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
}
# remove one buffer: its loads go to its input net, and its output net goes
# (The resizer's remove_buffers removed 2,168 buffers in place of the 146 that it was given, so it is not used.)
proc eco_remove_buffer {inst} {
    set in_net NULL
    set out_net NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set in_net $net
        } elseif {[$iterm isOutputSignal]} {
            set out_net $net
        }
    }
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0
            || [llength [$in_net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getInst] getName] eq [$inst getName]} {
            continue
        }
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return 1
}
set removed_buffers 0
set pinned_neighbours 0
for {set round 1} {1} {incr round} {
    detailed_placement
    if {$round > 8} {
        puts "eco: legalization round $round, the last, after the corrections of round 8"
        break
    }
    set far_buffers {}
    set far_neighbours {}
    foreach name [array names place_repair] {
        if {[eco_distance $name] < $far_limit} {
            continue
        }
        set master [[[$block findInst $name] getMaster] getName]
        if {![info exists master_before($name)]} {
            if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
                lappend far_buffers $name
            }
        } elseif {$master_before($name) eq $master} {
            lappend far_neighbours $name
        }
    }
    puts "eco: legalization round $round: [llength $far_buffers] new buffers and [llength $far_neighbours] unchanged\
        cells $far_limit um or more from where they were"
    if {[llength $far_buffers] == 0 && [llength $far_neighbours] == 0} {
        break
    }
    # the orientation goes back too: a cell that the placer moved to a row of the other orientation and that only
    # went back to its place had its supply pins on the wrong rails (PSM-0069 in the first start of run 056)
    foreach name [array names place_repair] {
        set inst [$block findInst $name]
        $inst setOrient $orient_repair($name)
        $inst setLocation {*}$place_repair($name)
    }
    foreach name $far_buffers {
        if {![eco_remove_buffer [$block findInst $name]]} {
            puts "eco: buffer $name drives or is driven by a port and stays"
            continue
        }
        unset place_repair($name)
        incr removed_buffers
    }
    # an unchanged cell that had to move that far stays where it was timed
    foreach name $far_neighbours {
        set inst [$block findInst $name]
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        unset place_repair($name)
        incr pinned_neighbours
    }
}
puts "eco: $pinned_neighbours unchanged cells locked again for their distance"
# every cell in its row's orientation or its mirror about the y axis, so that its supply pins lie on the rails
array set row_orient {}
foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
set misoriented 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED} || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set y [lindex [$inst getLocation] 1]
    if {![info exists row_orient($y)]} {
        continue
    }
    set allowed [expr {$row_orient($y) eq "R0" ? {R0 MY} : {MX R180}}]
    if {[$inst getOrient] ni $allowed} {
        incr misoriented
    }
}
if {$misoriented > 0} {
    error "eco: $misoriented cells are not in their row's orientation"
}
puts "eco: $removed_buffers new buffers removed again for their distance"
# report how far legalization moved the free cells from where the repair left them
# A long move lengthens the cell's wires beyond what the repair timed (run 054: up to 493.8 um).
set moves {}
foreach name [array names place_repair] {
    lappend moves [list [eco_distance $name] $name]
}
set moves [lsort -real -decreasing -index 0 $moves]
array set far {new 0 resized 0 neighbour 0}
array set shifted {new 0 resized 0 neighbour 0}
foreach move $moves {
    lassign $move distance name
    if {![info exists master_before($name)]} {
        set kind new
    } elseif {$master_before($name) ne [[[$block findInst $name] getMaster] getName]} {
        set kind resized
    } else {
        set kind neighbour
    }
    if {$distance > 0} {
        incr shifted($kind)
    }
    if {$distance >= 20.0} {
        incr far($kind)
    }
}
puts "eco: legalization placed [llength $moves] free cells; moved (of them by 20 um or more):\
    new $shifted(new) ($far(new)), resized $shifted(resized) ($far(resized)), neighbours $shifted(neighbour)\
    ($far(neighbour))"
foreach move [lrange $moves 0 9] {
    puts [format "eco:   %8.1f um  %s" {*}$move]
}
eco_report "after legalization"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# count the cells that the repair added or resized
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
        incr added
    } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized"

if {$eco_route eq "incremental"} {
    # remove the wires of every net that the repair touched: a net with other pins than before, or a pin on a cell
    # that was added, resized or moved; every other wire stays, and the detailed router keeps wires that it reads
    # from the database and routes only the nets without them (checked on run 052's revision B, where a detailed
    # route of the routed database began at the violations that it had left)
    array set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![info exists pins_before($name)] || $pins_before($name) ne [eco_net_pins $net]} {
            set touched($name) $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
                && $place_before($name) eq "[$inst getLocation] [$inst getOrient]"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                set touched([$net getName]) $net
            }
        }
    }
    set removed 0
    foreach name [array names touched] {
        set wire [$touched($name) getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "eco: [array size touched] nets touched by the repair, wires of $removed removed; the other wires stay"

    # global route of the whole block, for the touched nets' guides, with the flow's layers and settings
    # Antennas are not repaired again: a diode on a net whose wire stays would leave its pin unconnected, so sign-off's
    # antenna check judges the touched nets.
    source [file join [file dirname [info script]] global_route_hooks.tcl]
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    global_connect
    write_db $::env(RESULTS_DIR)/5_1_grt.odb
    file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
    file copy -force $::env(ECO_SOURCE_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
    exit
}

# remove the antenna diodes, which the global route stage inserts again for the new routes
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        odb::dbInst_destroy $inst
        incr diodes
    }
}
puts "eco: $diodes antenna diodes removed"

# ECO_ROUTE=full: remove the signal wires, so that the flow's route stages route the block again
# On run 037's routes an incremental global route of only the touched nets (about 1,700 in the base) ended with
# 19,696 overflow and made the detailed route worse (run 038), so this mode routes the whole block again from the
# same settings as the first route.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: wires of $removed nets removed"

global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/4_cts.sdc
file copy -force $::env(ECO_SOURCE_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
