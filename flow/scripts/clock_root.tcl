# Misty-DC clock root buffers

# drive each clock port's net from a clkbuf_16 beside the pin
# A port that drives the long wire to the tree's first buffer itself costs about 1 ns of insertion at the slow
# corner, because sign-off models every input with a buf_4 driver.
set root_block [ord::get_db_block]
set root_dbu [$root_block getDbUnitsPerMicron]
foreach clock_port {clk_core clk_apb clk_pix} {
    set bterm [$root_block findBTerm $clock_port]

    # skip a port whose drawn trunk already starts with a buffer at the pin
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match clock_trunk_* [[lindex $loads 0] getName]]} {
        puts "clock_root: $clock_port starts the drawn trunk"
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # find the nearest row that reaches the pin's x or y
    set best {}
    set best_distance -1
    foreach row [$root_block getRows] {
        set box [$row getBBox]
        set x [expr {min(max($pin_x, [$box xMin] + 5 * $root_dbu), [$box xMax] - 5 * $root_dbu)}]
        set y [$box yMin]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best [list [expr {double($x) / $root_dbu}] [expr {double($y) / $root_dbu}]]
        }
    }
    insert_buffer -net $clock_port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $best \
        -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "clock_root: ${clock_port}_root at $best"
}
