# Misty-DC outline from the synthesized cell area
# The core height is chosen so that the synthesized standard cells fill 42% of the base core less the macros, and
# revision B's width so that they fill 47% of B's core at that height. Both widths are kept in the database, where
# the floorplan scripts of every later stage read them.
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

# revision B width in whole sites of 0.46 um
set sites_b [expr {int(ceil(($cell_area / 0.47 + $macro_area) / $core_height / 0.46))}]
set core_width_b [expr {$sites_b * 0.46}]
odb::dbDoubleProperty_create $block misty_core_width_base $::env(CORE_WIDTH_BASE)
odb::dbDoubleProperty_create $block misty_core_width_b $core_width_b

set core_width [expr {$::env(FLOW_VARIANT) eq "b" ? $core_width_b : $::env(CORE_WIDTH_BASE)}]
set core_x0 $::env(CORE_LEFT)
set core_y0 $::env(CORE_BOTTOM)
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_x1 + $::env(RING_MARGIN)}] [expr {$core_y1 + $core_y0}]]
puts [format "outline: %.0f um2 of cells, %.0f um2 of macros, core %.2f x %.2f um (%d rows), %.1f%% of the core less macros" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts [format "outline: revision B core %.2f um wide (%d sites), %.2f um narrower than the base" \
    $core_width_b $sites_b [expr {$::env(CORE_WIDTH_BASE) - $core_width_b}]]
