# Misty-DC global-route layer adjustments
# met1 carries the cells' rails and pins, and met2 their pin access, so both are derated most, and only over the
# rows: the routing channels (the edge channels beyond their driver rows, the riser, the AXI channel, the row gaps
# and ends, and the CLUT channel above its capture rows) have no cells, and the specification's wire budgets count
# their tracks in full. met3 and met4 keep a tenth for the straps' vias and the SRAM pins. met5 is the only layer
# that crosses the macros horizontally, so it keeps its full capacity. They are set only before global routing,
# because the placer would otherwise inflate the cells by them.
# met2 was derated by 35% everywhere until run 059, because a region adjustment on met2 over the whole row areas
# wrapped the capacity of some tiles to tens of millions of tracks. A row area's edge with a macro within one tile
# beyond it now stops at the last tile wholly over the rows, so that no tile that the macro shares is derated: no
# wrap, and the first global route of run 057's trees went from 1,555 to 1,103 overflow (base) and from 961 to 652
# (revision B), with the overflow over the macros halved and cut by almost three quarters (run 059).
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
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
# the global router's tiles on sky130hd: 6.9 um squares from the die origin, as its congestion reports give them
set layers_tile 6.9
set layers_macros {}
foreach inst [$layers_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend layers_macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $layers_dbu}}]
    }
}
# does a macro lie within one tile beyond the box x0 y0 x1 y1?
proc layers_macro_near {macros tile x0 y0 x1 y1} {
    foreach macro $macros {
        lassign $macro m0 n0 m1 n1
        if {$m0 < $x1 + $tile && $x0 - $tile < $m1 && $n0 < $y1 + $tile && $y0 - $tile < $n1} {
            return 1
        }
    }
    return 0
}
set layers_snapped 0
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
    # met2 over the rows; an edge with a macro within a tile beyond it stops at the last tile wholly over the rows
    lassign $box bx0 by0 bx1 by1
    set t $layers_tile
    if {[layers_macro_near $layers_macros $t $bx0 $by0 $bx0 $by1]} {
        set bx0 [expr {ceil($bx0 / $t) * $t + 0.01}]
        incr layers_snapped
    }
    if {[layers_macro_near $layers_macros $t $bx1 $by0 $bx1 $by1]} {
        set bx1 [expr {floor($bx1 / $t) * $t - 0.01}]
        incr layers_snapped
    }
    if {[layers_macro_near $layers_macros $t $bx0 $by0 $bx1 $by0]} {
        set by0 [expr {ceil($by0 / $t) * $t + 0.01}]
        incr layers_snapped
    }
    if {[layers_macro_near $layers_macros $t $bx0 $by1 $bx1 $by1]} {
        set by1 [expr {floor($by1 / $t) * $t - 0.01}]
        incr layers_snapped
    }
    if {$bx1 > $bx0 && $by1 > $by0} {
        set_global_routing_region_adjustment [list $bx0 $by0 $bx1 $by1] -layer met2 -adjustment 0.35
    }
}
puts "route_layers: met1 and met2 derated over [llength $layers_areas] row areas of [llength $layers_rows] rows;\
    $layers_snapped edges beside a macro kept off its tiles"
