# Misty-DC global-route layer adjustments
# met1 carries the cells' rails and pins, and met2 their pin access, so both are derated most. met1 is derated only
# over the rows: the routing channels (the edge channels beyond their driver rows, the riser, the AXI channel, the
# row gaps and ends, and the CLUT channel above its capture rows) have no cells, and the specification's wire
# budgets count their met1 tracks in full. (The same region adjustment on met2 wrapped the capacity of some tiles
# to tens of millions of tracks in trial routes, so met2 keeps one derate everywhere.) met3 and met4 keep a tenth
# for the straps' vias and the SRAM pins. met5 is the only layer that crosses the macros horizontally, so it keeps
# its full capacity. They are set only before global routing, because the placer would otherwise inflate the cells
# by them.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.0

# the rows, merged into rectangles of rows with the same ends that touch
set layers_block [ord::get_db_block]
set layers_dbu [expr {double([$layers_block getDbUnitsPerMicron])}]
set layers_rows {}
foreach row [$layers_block getRows] {
    set box [$row getBBox]
    lappend layers_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set layers_areas {}
foreach row [lsort -integer -index 1 $layers_rows] {
    lassign $row x0 y0 x1 y1
    set merged 0
    for {set k 0} {$k < [llength $layers_areas]} {incr k} {
        lassign [lindex $layers_areas $k] a0 b0 a1 b1
        if {$a0 == $x0 && $a1 == $x1 && $b1 == $y0} {
            lset layers_areas $k [list $a0 $b0 $a1 $y1]
            set merged 1
            break
        }
    }
    if {!$merged} {
        lappend layers_areas $row
    }
}
foreach area $layers_areas {
    set box [lmap value $area {expr {$value / $layers_dbu}}]
    set_global_routing_region_adjustment $box -layer met1 -adjustment 0.45
}
puts "route_layers: met1 derated over [llength $layers_areas] row areas of [llength $layers_rows] rows"
