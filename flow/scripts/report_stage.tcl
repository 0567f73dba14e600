# Misty-DC stage report: setup slack per clock at ss_100C_1v60 and cell area per floorplan region
# Usage: STAGE_ODB=DB.odb PLATFORM_DIR=DIR openroad -exit flow/scripts/report_stage.tcl

set views [file join [file dirname [info script]] .. .. build flow views]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob [file join $views *.lib]] {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# propagate the clocks once a tree drives the core clock's sinks
set ::clock_tree_built [expr {[llength [[[$block findBTerm clk_core] getNet] getITerms]] < 20}]
source [file join [file dirname [info script]] .. .. constraints misty_dc_func.sdc]
set movable 0
set moved 0
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        incr movable
        if {[$inst isPlaced]} {
            incr moved
        }
    }
}
set placed [expr {$moved > $movable / 2}]
if {$placed} {
    estimate_parasitics -placement
}
puts "report_stage: $::env(STAGE_ODB), parasitics [expr {$placed ? {from placement} : {none}}], clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# cell count
set cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [$master getName]]} {
        incr buffers
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d, without buffers %d, standard-cell area %.0f um2" $cells [expr {$cells - $buffers}] $area]

# setup slack per clock
foreach clock {clk_core clk_apb clk_pix} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%-9s WNS %7.3f ns  TNS %9.3f ns  failing endpoints %d" $clock $worst $total $failing]
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -fields {fanout cap slew} -digits 3

# cell area and density per floorplan region, once the cells are placed
if {!$placed} {
    exit
}
source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] floorplan_regions.tcl]
set usage {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [region_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $plan_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $plan_dbu}]]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $plan_dbu / $plan_dbu}]
    set kind [expr {[$master getType] eq "CORE_WELLTAP" ? "taps" : "cells"}]
    dict set usage $name $kind [expr {[dict exists $usage $name $kind] ? [dict get $usage $name $kind] + $cell_area : $cell_area}]
}
puts [format "%-26s %12s %10s %10s %8s" region "area um2" "cells um2" "taps um2" density]
set total_cells 0.0
dict for {name boxes} $floorplan_regions {
    set region_area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set cells [expr {[dict exists $usage $name cells] ? [dict get $usage $name cells] : 0.0}]
    set taps [expr {[dict exists $usage $name taps] ? [dict get $usage $name taps] : 0.0}]
    set total_cells [expr {$total_cells + $cells}]
    set density [expr {$region_area > 0 ? 100.0 * ($cells + $taps) / $region_area : 0.0}]
    puts [format "%-26s %12.0f %10.0f %10.0f %7.1f%%" $name $region_area $cells $taps $density]
}
puts [format "%-26s %12s %10.0f" "all regions" "" $total_cells]
