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
# half a pitch further, so the straps of both nets repeat every half pitch.
set north_pins {}
foreach name {axi_arid axi_araddr axi_arlen axi_arvalid axi_rready clk_core rst_core_n
              axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid} {
    lappend north_pins {*}[port_bits $block $name]
}
set north_span [expr {ceil([llength $north_pins] / 3.0) * 0.92}]
set north_start [expr {floor((([lindex $axi_window 0] + [lindex $axi_window 1] - $north_span) / 2) / 0.92) * 0.92}]
set north_slots {}
for {set track 0} {[llength $north_slots] < [llength $north_pins]} {incr track} {
    set x [expr {$north_start + 0.92 * $track}]
    set strap_step [expr {$met4_strap_pitch / 2.0}]
    set strap_distance [expr {fmod($x + 0.46 - $core_x0 - $met4_strap_offset, $strap_step)}]
    set strap_distance [expr {min(abs($strap_distance), $strap_step - abs($strap_distance))}]
    lappend north_slots [list met2 [expr {$x + 0.23}]]
    if {$strap_distance > $met4_strap_width / 2 + 0.5} {
        lappend north_slots [list met4 [expr {$x + 0.46}]]
    }
    lappend north_slots [list met2 [expr {$x + 0.69}]]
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
