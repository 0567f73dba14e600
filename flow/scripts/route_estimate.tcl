# Misty-DC global-route estimate on a placed database
# Usage: ESTIMATE_ODB=DB.odb ESTIMATE_DIR=DIR openroad -threads 4 -exit flow/scripts/route_estimate.tcl

set scripts [file dirname [info script]]
read_db $::env(ESTIMATE_ODB)
set platform $::env(FLOW_HOME)/platforms/sky130hd
source $platform/setRC.tcl
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met5
set_routing_layers -signal met1-met5 -clock met3-met5
source [file join $scripts route_layers.tcl]

# route, keeping the congestion, with the flow's count of extra iterations
file mkdir $::env(ESTIMATE_DIR)
set report [file join $::env(ESTIMATE_DIR) congestion.rpt]
set iterations [expr {[info exists ::env(ESTIMATE_ITERATIONS)] ? $::env(ESTIMATE_ITERATIONS) : 10}]
global_route -allow_congestion -verbose -congestion_iterations $iterations -congestion_report_file $report

# sum the overflow of each marker into the region that holds its centre
source [file join $scripts floorplan_plan.tcl]
source [file join $scripts floorplan_regions.tcl]
set overflow [dict create]
set capacity_zero 0
set markers 0
set file [open $report]
while {[gets $file line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+) overflow:(\d+)} $line -> capacity usage excess]} {
        continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        incr markers
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set name [region_of $x $y]
        dict incr overflow $name $excess
        if {$capacity == 0} {
            incr capacity_zero $excess
        }
    }
}
close $file
puts "route_estimate: $markers congestion markers, overflow on tiles without capacity $capacity_zero"
puts [format "%-28s %10s" region overflow]
foreach name [concat [dict keys $floorplan_regions] {elsewhere}] {
    puts [format "%-28s %10d" $name [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]]
}

# count the signal nets whose global-route guides cross a macro
# A guide tile that lies wholly inside a macro, 2 um in from its edge, is a crossing: pins sit on the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] + 2 * $dbu}] [expr {[$box yMin] + 2 * $dbu}] \
            [expr {[$box xMax] - 2 * $dbu}] [expr {[$box yMax] - 2 * $dbu}]]
    }
}
set crossing_nets 0
set crossing_layers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set crosses 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        foreach macro $macro_boxes {
            lassign $macro x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                set crosses 1
                dict incr crossing_layers [[$guide getLayer] getName]
                break
            }
        }
    }
    incr crossing_nets $crosses
    if {$crosses && $crossing_nets <= 40} {
        set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
        puts "  crosses: [$net getName] ([llength $pins] pins: [lrange $pins 0 5])"
    }
}
puts "route_estimate: $crossing_nets signal nets cross a macro; guide tiles over macros by layer: $crossing_layers"
