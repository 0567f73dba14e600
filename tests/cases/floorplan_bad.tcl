# Floorplan check, bad input
# Breaks a good placed database in four ways that the floorplan check must catch: clk_core moved to the south
# edge, a south-row macro turned to MX, a north-row macro moved up by 1 um off the routing grid, and a capture
# register of plane 0 moved into the band.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# move clk_core to the south edge
place_pin -pin_name clk_core -layer met2 -location {1000.23 0} -pin_size {0.14 1.0} -force_to_die_boundary

# turn a south-row macro to MX
set macro [$block findInst u_line_buffer1/u_ram0/u_macro]
set x [[$macro getBBox] xMin]
set y [[$macro getBBox] yMin]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# move a north-row macro up by 1 um, so that its top edge leaves the global-routing grid
set macro [$block findInst u_line_buffer0/u_ram2/u_macro]
set x [[$macro getBBox] xMin]
set y [[$macro getBBox] yMin]
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 1000}]
$macro setPlacementStatus FIRM

# move a capture register of plane 0 into the band
set macro [$block findInst u_line_buffer0/u_ram0/u_macro]
set net [[$macro findITerm {dout1[0]}] getNet]
foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![[$cell getMaster] isBlock] && [[$cell getMaster] isSequential]} {
        $cell setLocation [expr {[[$macro getBBox] xMin] + 100000}] [expr {[[$macro getBBox] yMin] - 100000}]
    }
}

write_db $::env(BAD_ODB)
