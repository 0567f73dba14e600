# Misty-DC floorplan check
# Usage: CHECK_ODB=PLACED.odb CHECK_REVISION=base|b openroad -exit scripts/check_floorplan.tcl
# The netlist that enters placement is read from CHECK_START_ODB, else from 2_1_floorplan.odb or 2_floorplan.odb
# beside PLACED.odb or beside CHECK_SYNTH_ODB, else from PLACED.odb less the flow's placement cells.

set placed_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
set failures 0

proc check {ok message} {
    upvar #0 failures failures
    if {$ok} {
        puts "  pass  $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc edge_of {inst side} {
    return [um [[$inst getBBox] $side]]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

if {![file exists $placed_odb] || $revision ni {base b}} {
    puts "check_floorplan: set CHECK_ODB to a placed database and CHECK_REVISION to base or b"
    exit 1
}

# find the netlist that enters placement
# The floorplan stage's database holds it after scan replacement and before any placement buffer.
set start_odb ""
if {[info exists ::env(CHECK_START_ODB)]} {
    set start_odb $::env(CHECK_START_ODB)
    if {![file exists $start_odb]} {
        puts "check_floorplan: $start_odb is missing"
        exit 1
    }
} else {
    set folders [list [file dirname $placed_odb]]
    if {[info exists ::env(CHECK_SYNTH_ODB)]} {
        lappend folders [file dirname $::env(CHECK_SYNTH_ODB)]
    }
    foreach folder $folders {
        foreach stage {2_1_floorplan 2_floorplan} {
            if {$start_odb eq "" && [file exists [file join $folder $stage.odb]]} {
                set start_odb [file join $folder $stage.odb]
            }
        }
    }
}
read_db $placed_odb
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
puts "check_floorplan: $placed_odb, revision $revision"
puts "  core ${core_x0},${core_y0} to ${core_x1},${core_y1} um"

# macros by row
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
set north {}
set south {}
set cluts {}
dict for {name inst} $macros {
    if {[string match u_line_buffer0/* $name]} {
        lappend north $inst
    } elseif {[string match u_line_buffer1/* $name]} {
        lappend south $inst
    } elseif {[string match u_clut* $name]} {
        lappend cluts $inst
    }
}
proc by_x {insts} {
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}
set north [by_x $north]
set south [by_x $south]
set cluts [by_x $cluts]

# utilization, by the specification and by sign-off
puts "utilization"
set macro_area 0.0
dict for {name inst} $macros {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Without the floorplan stage's database, the placed one is read less taps, fill, diodes and the cells that the flow
# names as it adds them: port buffers, placement and repair buffers, scan enable and output buffers, the tree.
# Placement also resizes cells, so that figure comes out about 1.5% of the cell area low.
set placement_cells {^(input|output|place|wire|rebuffer|split|clone|hold|load_slew|max_cap|max_length)[0-9]+$|^scan_(enable|out)_buffer_|^(clkbuf|delaybuf)_|_root[0-9]*$|^ANTENNA_}
if {$start_odb ne ""} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_odb
    set start_block [[$start_db getChip] getBlock]
    set start_source [file tail $start_odb]
} else {
    set start_block $block
    set start_source "[file tail $placed_odb] less the flow's placement cells"
}
set start_area 0.0
set plain_flops 0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match *__decap_* [$master getName]]
            || ($start_odb eq "" && [regexp $placement_cells [lindex [split [$inst getName] /] end]])} {
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__df} [$master getName]]} {
        incr plain_flops
    }
    set start_area [expr {$start_area + [master_area $master]}]
}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set free_area [expr {$core_area - $macro_area}]
set starting [expr {100.0 * $start_area / $free_area}]
set target [dict get {base 42.0 b 47.0} $revision]
puts [format "  core %.0f um2, macros %.0f um2, core less macros %.0f um2" $core_area $macro_area $free_area]
puts [format "  netlist entering placement (%s): %.0f um2 of standard cells" $start_source $start_area]
puts [format "  placed cells %.0f um2 (%.1f%% of core less macros), taps %.0f um2" $cell_area [expr {100.0 * $cell_area / $free_area}] $tap_area]
puts [format "  sign-off's utilisation (cells, taps and macros over the core) %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
check [expr {$plain_flops == 0}] "netlist entering placement is scan-replaced ($plain_flops flip-flops without scan)"

# allow the rounding of the outline: one row of height in the base, one site of width in revision B
set site [[lindex [$block getRows] 0] getSite]
if {$revision eq "base"} {
    set step [um [$site getHeight]]
    set strip [expr {$step * ($core_x1 - $core_x0)}]
    set rounding [format "one row of %.2f um" $step]
} else {
    set step [um [$site getWidth]]
    set strip [expr {$step * ($core_y1 - $core_y0)}]
    set rounding [format "one site of %.2f um" $step]
}
set tolerance [expr {100.0 * $start_area / ($free_area - $strip) - $starting}]
check [expr {abs($starting - $target) <= $tolerance}] [format "starting utilization %.2f%% (netlist entering placement over core less macros),\
target %.0f%% within %.2f%% (%s)" $starting $target $tolerance $rounding]

# macros: count, orientation, status, outline, grid
puts "macros"
check [expr {[llength $north] == 3 && [llength $south] == 3 && [llength $cluts] == 2}] "3 north, 3 south and 2 CLUT macros"
set width_b [odb::dbDoubleProperty_find $block misty_core_width_b]
if {$width_b eq "NULL"} {
    puts "check_floorplan: the database has no revision-B width from flow/scripts/outline.tcl"
    exit 1
}
set revision_b_x1 [expr {$core_x0 + [$width_b getValue]}]
dict for {name inst} $macros {
    set orient [$inst getOrient]
    set want [expr {[lsearch $north $inst] >= 0 ? "MX" : "R0"}]
    check [expr {$orient eq $want}] "$name orientation $orient, wanted $want"
    check [$inst isFixed] "$name is fixed"
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 && $x1 <= $revision_b_x1}] \
        "$name inside the core and west of the revision-B edge ([format %.2f $x1] um)"
    # the top edge (the read edge unmirrored, the write edge under MX) stands 0.8 um above a multiple of 6.9 um,
    # the global-routing grid (runs 043 and 049)
    set above [expr {fmod($y1, 6.9)}]
    set edge [expr {$orient eq "MX" ? "write" : "read"}]
    check [expr {abs($above - 0.8) <= 0.5}] \
        [format "%s top (%s) edge %.2f um, %.2f um above a multiple of 6.9 um, wanted 0.8" $name $edge $y1 $above]
    check [expr {[[$inst getBBox] xMin] % 5 == 0 && [[$inst getBBox] yMin] % 5 == 0}] "$name on the 5 nm manufacturing grid"
}
set overlaps 0
dict for {name inst} $macros {
    lassign [box_um [$inst getBBox]] ax0 ay0 ax1 ay1
    dict for {other inst2} $macros {
        lassign [box_um [$inst2 getBBox]] bx0 by0 bx1 by1
        if {$name < $other && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            puts "    $name overlaps $other"
            incr overlaps
        }
    }
}
check [expr {$overlaps == 0}] "no macro overlaps another"

# columns: both rows share the plan's macro columns, and every channel keeps at least its budgeted width
source [file join [file dirname [info script]] .. flow scripts floorplan_plan.tcl]
foreach row [list $north $south] name {north south} {
    set placed_x [lmap inst $row {edge_of $inst xMin}]
    set matches [expr {[llength $row] == 3}]
    foreach x $placed_x want $column_x {
        if {$x eq "" || $want eq "" || abs($x - $want) > 0.01} {
            set matches 0
        }
    }
    check $matches [format "%s row at the plan's columns (%s um)" $name [join [lmap x $placed_x {format %.2f $x}] ", "]]
}
set widths [list \
    "west riser" [expr {[edge_of [lindex $north 0] xMin] - $core_x0}] $riser_gap \
    "AXI channel" [expr {[edge_of [lindex $north 1] xMin] - [edge_of [lindex $north 0] xMax]}] $axi_channel \
    "north row gap" [expr {[edge_of [lindex $north 2] xMin] - [edge_of [lindex $north 1] xMax]}] $row_gap \
    "east row end in revision B" [expr {$revision_b_x1 - [edge_of [lindex $north 2] xMax]}] $row_end_min \
    "north edge channel" [expr {$core_y1 - [edge_of [lindex $north 0] yMax]}] $edge_channel \
    "south edge channel" [expr {[edge_of [lindex $south 0] yMin] - $core_y0}] $edge_channel \
    "CLUT channel" [expr {[edge_of [lindex $cluts 0] yMin] - [edge_of [lindex $south 0] yMax]}] $clut_channel \
    "gap between the CLUTs" [expr {[edge_of [lindex $cluts 1] xMin] - [edge_of [lindex $cluts 0] xMax]}] $clut_gap]
foreach {name width budget} $widths {
    check [expr {$width >= $budget - 0.01}] [format "%s %.2f um wide, budget %.2f um" $name $width $budget]
}

# keep-outs: no row within the macros' halo or too short for a tap, soft blockages over the row gaps' mouths
puts "keep-outs"
set row_overlaps 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    dict for {name inst} $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$rx0 < $x1 + 5.9 && $rx1 > $x0 - 5.9 && $ry0 < $y1 + 1.9 && $ry1 > $y0 - 1.9} {
            incr row_overlaps
        }
    }
}
check [expr {$row_overlaps == 0}] "no row within 6 um (x) or 2 um (y) of a macro ($row_overlaps found)"
set short_rows 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx1 - $rx0 < 14.0} {
        incr short_rows
    }
}
check [expr {$short_rows == 0}] "no row shorter than 14 um, which would get no tap ($short_rows found)"
# every routing channel of the plan holds no row and lies under hard placement blockages
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [box_um [$blockage getBBox]]
    }
}
foreach channel $routing_boxes {
    lassign $channel cx0 cy0 cx1 cy1
    set rows_inside 0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {$rx0 < $cx1 - 0.01 && $rx1 > $cx0 + 0.01 && $ry0 < $cy1 - 0.01 && $ry1 > $cy0 + 0.01} {
            incr rows_inside
        }
    }
    set covered 0.0
    foreach box $hard {
        lassign $box bx0 by0 bx1 by1
        set overlap_x [expr {min($bx1, $cx1) - max($bx0, $cx0)}]
        set overlap_y [expr {min($by1, $cy1) - max($by0, $cy0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set covered [expr {$covered + $overlap_x * $overlap_y}]
        }
    }
    set area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    check [expr {$rows_inside == 0 && $covered >= 0.999 * $area}] [format "channel %.1f,%.1f to %.1f,%.1f um: %d rows, %.1f%% under hard blockages" \
        $cx0 $cy0 $cx1 $cy1 $rows_inside [expr {100.0 * $covered / $area}]]
}

# read path: every capture register beside its dout1 pin, on the band side of the macro
puts "read path"
foreach macro [concat $north $south $cluts] {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set captures 0
    set far 0
    foreach iterm [$macro getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set toward_north [expr {($py0 + $py1) / 2 > ($my0 + $my1) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock] || ![[$cell getMaster] isSequential]} {
                continue
            }
            incr captures
            lassign [box_um [$cell getBBox]] x0 y0 x1 y1
            set beside [expr {$toward_north ? ($y0 >= $my1 && $y0 < $my1 + 14.0) : ($y1 <= $my0 && $y1 > $my0 - 14.0)}]
            if {!$beside || abs(($x0 + $x1) / 2 - ($px0 + $px1) / 2) > 20.0} {
                puts [format "    %s at %.1f, %.1f um" [$cell getName] $x0 $y0]
                incr far
            }
        }
    }
    check [expr {$captures == 32 && $far == 0}] \
        "[$macro getName]: $captures capture registers, [expr {$captures - $far}] within 14 um of its read edge and 20 um of their dout1 pin"
}

# pins: sides, windows, layers, order
puts "pins"
set band_y0 [edge_of [lindex $south 0] yMax]
set band_y1 [edge_of [lindex $north 0] yMin]
set window_x0 [edge_of [lindex $north 0] xMax]
set window_x1 [edge_of [lindex $north 1] xMin]
puts [format "  AXI window %.2f to %.2f um, middle band %.2f to %.2f um" $window_x0 $window_x1 $band_y0 $band_y1]
set north_limit [expr {$die_x1 - 0.05 * ($die_x1 - $die_x0)}]
set sides {}
set bad_side 0
set bad_layer 0
set outside_window 0
set outside_band 0
set unplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
        incr unplaced
        continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    lassign [box_um $shape] x0 y0 x1 y1
    set layer [[$shape getTechLayer] getName]
    if {abs($y1 - $die_y1) < 0.01} {
        set side north
    } elseif {abs($y0 - $die_y0) < 0.01} {
        set side south
    } elseif {abs($x0 - $die_x0) < 0.01} {
        set side west
    } elseif {abs($x1 - $die_x1) < 0.01} {
        set side east
    } else {
        set side inside
    }
    if {[regexp {^(axi_|clk_core$|rst_core_n$)} $name]} {
        set want north
    } elseif {[regexp {^(apb_|irq$|scan_|clk_apb$|rst_apb_n$)} $name]} {
        set want west
    } elseif {[regexp {^(pix_|clk_pix$|rst_pix_n$)} $name]} {
        set want east
    } else {
        set want none
    }
    dict lappend sides $side $name
    if {$side ne $want} {
        puts "    $name on $side, wanted $want"
        incr bad_side
    }
    if {$side eq "north"} {
        if {$x0 < $window_x0 || $x1 > $window_x1 || $x1 > $north_limit} {
            puts "    $name outside the AXI window"
            incr outside_window
        }
        if {$layer ni {met2 met4}} {
            incr bad_layer
        }
    } elseif {$side in {west east}} {
        if {$y0 < $band_y0 || $y1 > $band_y1} {
            puts "    $name outside the middle band"
            incr outside_band
        }
        if {$layer ne "met3"} {
            incr bad_layer
        }
    }
}
foreach side {north west east south} {
    puts "  $side: [llength [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}]] pins"
}
check [expr {$unplaced == 0}] "every signal pin placed ($unplaced unplaced)"
check [expr {$bad_side == 0}] "every pin on its side, none south ($bad_side misplaced)"
check [expr {$outside_window == 0}] "AXI, clk_core and rst_core_n inside the AXI window and clear of the eastmost 5% of the north edge"
check [expr {$outside_band == 0}] "west and east pins within the middle band's height"
check [expr {$bad_layer == 0}] "north pins on met2 and met4, west and east pins on met3"
set east_order {}
foreach name [expr {[dict exists $sides east] ? [dict get $sides east] : {}}] {
    lappend east_order [list [um [[lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0] yMin]] $name]
}
set east_order [lmap entry [lsort -real -index 0 $east_order] {lindex $entry 1}]
set wanted_order [list pix_de pix_hsync pix_vsync]
for {set bit 0} {$bit < 24} {incr bit} {
    lappend wanted_order "pix_data\[$bit\]"
}
lappend wanted_order clk_pix rst_pix_n
check [expr {$east_order eq $wanted_order}] "east pins in their fixed order, south to north"

# routing layers: flow settings, supply straps and pins
puts "routing layers"
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $config]
close $config
check [regexp {(?n)^export MIN_ROUTING_LAYER = met1$} $settings] "flow MIN_ROUTING_LAYER is met1"
check [regexp {(?n)^export MAX_ROUTING_LAYER = met5$} $settings] "flow MAX_ROUTING_LAYER is met5"
set strap_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                dict incr strap_layers [[$box getTechLayer] getName]
            }
        }
    }
}
check [expr {[lsort [dict keys $strap_layers]] eq {met1 met4 met5}}] "supply shapes on met1 rails and met4 and met5 straps ([lsort [dict keys $strap_layers]])"
set signal_high 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ni {met1 met2 met3 met4 met5}} {
                incr signal_high
            }
        }
    }
}
check [expr {$signal_high == 0}] "signal pins on met1 to met5 only"
# a met4 pin on a track that a met4 strap covers cannot be reached from the core: the strap runs into the ring
# beside it
set met4_straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
                lappend met4_straps [box_um $box]
            }
        }
    }
}
set pins_on_straps 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "met4"} {
                continue
            }
            lassign [box_um $shape] px0 py0 px1 py1
            foreach strap $met4_straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$px1 + 0.3 > $sx0 && $px0 - 0.3 < $sx1} {
                    puts [format "    %s at x %.2f to %.2f um within 0.3 um of a met4 strap at %.2f to %.2f um" \
                        [$bterm getName] $px0 $px1 $sx0 $sx1]
                    incr pins_on_straps
                    break
                }
            }
        }
    }
}
check [expr {[llength $met4_straps] > 0 && $pins_on_straps == 0}] \
    "no met4 signal pin within 0.3 um of a met4 strap ($pins_on_straps found, [llength $met4_straps] straps)"

if {$failures} {
    puts "check_floorplan: FAIL, $failures problems"
    exit 1
}
puts "check_floorplan: pass"
