# Misty-DC port buffers beside their pins
#
# The flow buffers every port before global placement, and the placer then pulls each buffer toward the cells it
# serves. On run 035's base 84 of 239 ports had a cell more than 100 um from the pin: rst_pix_n's buffer stood
# 1,689 um from its pin on the east edge, so the SoC saw 1.0 pF at that pin in the hand-off model, and the port's
# wire took 4.5 ns on the detoured route. Each port buffer now goes back to the band's edge nearest its pin (for a
# north pin over the AXI channel, the channel's mouth, since the channel has no rows), and the repair that follows
# drives the wire from there to the loads. Clock ports, whose first cells the tree scripts place, are left alone.
# Detailed placement legalizes the moved buffers after the repair.
source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_x0 [expr {round([[$block getCoreArea] xMin])}]
set band_x1 [expr {round([[$block getCoreArea] xMax])}]
set band_y0 [expr {round($band_bottom * $dbu)}]
set band_y1 [expr {round($band_top * $dbu)}]
set clock_ports {clk_core clk_apb clk_pix}

proc port_buffer_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set cells {}
    foreach iterm [$net getITerms] {
        if {![string match ANTENNA* [[$iterm getInst] getName]]} {
            lappend cells [$iterm getInst]
        }
    }
    if {[llength $cells] != 1} {
        return NULL
    }
    set inst [lindex $cells 0]
    if {![regexp {__(buf|clkbuf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

set moved 0
set kept 0
set skipped {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set inst [port_buffer_of $bterm]
    if {$inst eq "NULL"} {
        lappend skipped [$bterm getName]
        continue
    }
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, $band_x0), \
        $band_x1 - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, $band_y0), \
        $band_y1 - [$master getHeight])}]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance <= 50 * $dbu} {
        incr kept
        continue
    }
    $inst setLocation $x $y
    incr moved
}
puts "port_buffers: $moved port buffers moved to the band's edge beside their pins, $kept already there,\
    [llength $skipped] ports without a single buffer: [lrange $skipped 0 9]"
