# Misty-DC outline from the synthesized cell area
# The core height is chosen so that the synthesized standard cells fill 42% of the base core less the macros.
# Revision B has the same height and a core 67.16 um (146 sites) narrower on the east edge.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# height in whole rows of 2.72 um
set rows [expr {int(ceil(($cell_area / 0.42 + $macro_area) / $::env(CORE_WIDTH_BASE) / 2.72))}]
set core_height [expr {$rows * 2.72}]
set core_x0 $::env(CORE_LEFT)
set core_y0 $::env(CORE_BOTTOM)
set core_x1 [expr {$core_x0 + $::env(CORE_WIDTH)}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_x1 + $::env(RING_MARGIN)}] [expr {$core_y1 + $core_y0}]]
puts [format "outline: %.0f um2 of cells, %.0f um2 of macros, core %.2f x %.2f um (%d rows), %.1f%% of the core less macros" \
    $cell_area $macro_area $::env(CORE_WIDTH) $core_height $rows \
    [expr {100.0 * $cell_area / ($::env(CORE_WIDTH) * $core_height - $macro_area)}]]
