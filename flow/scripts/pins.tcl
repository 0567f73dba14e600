# Misty-DC pin placement
source [file join [file dirname [info script]] floorplan_plan.tcl]

# list a bus or a single port, bit 0 first
proc port_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
            lappend bits [list $bit $port]
        }
    }
    if {![llength $bits]} {
        error "pins: no port named $name"
    }
    return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# put pins on consecutive slots {layer position} along one edge
proc place_on_slots {pins slots edge die_x1 die_y1} {
    foreach pin $pins slot [lrange $slots 0 [expr {[llength $pins] - 1}]] {
        lassign $slot layer position
        switch $edge {
            north {place_pin -pin_name $pin -layer $layer -location [list $position $die_y1] -pin_size [pin_size $layer] -force_to_die_boundary}
            west {place_pin -pin_name $pin -layer $layer -location [list 0 $position] -pin_size [pin_size $layer] -force_to_die_boundary}
            east {place_pin -pin_name $pin -layer $layer -location [list $die_x1 $position] -pin_size [pin_size $layer] -force_to_die_boundary}
        }
    }
}

proc pin_size {layer} {
    switch $layer {
        met2 {return {0.14 1.0}}
        met3 {return {1.0 0.30}}
        met4 {return {0.30 1.0}}
    }
}

set block [ord::get_db_block]

# north: AXI, clk_core and rst_core_n over the AXI channel
# Pins sit on every met2 and met4 track, three to each 0.92 um, centred in the window. A met4 track under a
# met4 strap, which reaches into the ring, is skipped. The grid puts the VSS strap at the offset and the VDD strap
# half a pitch further, so the straps of both nets repeat every half pitch. The power grid adds met4 straps of its
# own for the rows of the clock hole under clk_core, which the regular straps need not cross, so no met4 slot lies
# within reach of that hole: the slots are laid out once to find clk_core, then again with met4 left out of a zone
# around it that the hole stays inside after clk_core moves.
set north_pins {}
foreach name {axi_arid axi_araddr axi_arlen axi_arvalid axi_rready clk_core rst_core_n
              axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid} {
    lappend north_pins {*}[port_bits $block $name]
}
# straps is {first strap centre, half pitch, strap width}
proc north_slot_list {start count zone straps} {
    lassign $straps strap_origin strap_step strap_width
    set slots {}
    for {set track 0} {[llength $slots] < $count} {incr track} {
        set x [expr {$start + 0.92 * $track}]
        set strap_distance [expr {fmod($x + 0.46 - $strap_origin, $strap_step)}]
        set strap_distance [expr {min(abs($strap_distance), $strap_step - abs($strap_distance))}]
        lappend slots [list met2 [expr {$x + 0.23}]]
        set in_zone [expr {[llength $zone] && $x + 0.46 > [lindex $zone 0] && $x + 0.46 < [lindex $zone 1]}]
        if {$strap_distance > $strap_width / 2 + 0.5 && !$in_zone} {
            lappend slots [list met4 [expr {$x + 0.46}]]
        }
        lappend slots [list met2 [expr {$x + 0.69}]]
    }
    return [lrange $slots 0 [expr {$count - 1}]]
}
# centre a slot list of the given zone in the AXI window
proc north_centred_slots {count zone straps window} {
    set window_middle [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
    set start [expr {floor($window_middle / 0.92) * 0.92}]
    set slots [north_slot_list $start $count $zone $straps]
    set span [expr {[lindex $slots end 1] - [lindex $slots 0 1]}]
    set start [expr {floor(($window_middle - $span / 2) / 0.92) * 0.92}]
    return [north_slot_list $start $count $zone $straps]
}
set north_straps [list [expr {$core_x0 + $met4_strap_offset}] [expr {$met4_strap_pitch / 2.0}] $met4_strap_width]
set clock_index [lsearch -exact $north_pins clk_core]
set first_slots [north_centred_slots [llength $north_pins] {} $north_straps $axi_window]
set first_clock_x [lindex $first_slots $clock_index 1]
set zone_half [expr {$clock_hole_half + 8.0}]
set clock_zone [list [expr {$first_clock_x - $zone_half}] [expr {$first_clock_x + $zone_half}]]
set north_slots [north_centred_slots [llength $north_pins] $clock_zone $north_straps $axi_window]
set clock_x [lindex $north_slots $clock_index 1]
if {$clock_x - $clock_hole_half - $met4_strap_width < [lindex $clock_zone 0] ||
    $clock_x + $clock_hole_half + $met4_strap_width > [lindex $clock_zone 1]} {
    error [format "pins: clk_core moved to %.2f um, so the clock hole leaves the met4-free zone %.2f to %.2f um" \
        $clock_x {*}$clock_zone]
}
if {[lindex $north_slots 0 1] < [lindex $axi_window 0] || [lindex $north_slots end 1] > [lindex $axi_window 1]} {
    error "pins: the north pins do not fit in the AXI window"
}
place_on_slots $north_pins $north_slots north $die_x1 $die_y1

# west: APB, irq and scan, every fourth met3 track, centred in the band
set west_pins {}
foreach name {clk_apb rst_apb_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
              apb_pready apb_pslverr irq scan_mode scan_en scan_in scan_out} {
    lappend west_pins {*}[port_bits $block $name]
}

# east: video output, every fourth met3 track, centred in the band
# The same slots serve both revisions, so the east pins keep their order and height in revision B.
set east_pins {}
foreach name {pix_de pix_hsync pix_vsync pix_data clk_pix rst_pix_n} {
    lappend east_pins {*}[port_bits $block $name]
}

foreach edge {west east} {
    set pins [set ${edge}_pins]
    set span [expr {[llength $pins] * 2.72}]
    set start [expr {floor((($band_bottom + $band_top - $span) / 2) / 0.68) * 0.68 + 0.34}]
    set slots {}
    foreach pin $pins {
        lappend slots [list met3 [expr {$start + 2.72 * [llength $slots]}]]
    }
    place_on_slots $pins $slots $edge $die_x1 $die_y1
}
