# Hand-off views
# HANDOFF_ODB is the final database and HANDOFF_DIR the output folder. HANDOFF_CORNER selects the step:
# "views" writes netlist, LEF, SPEF, SDC and pin order; a corner name (slow, fast) writes that corner's Liberty.
set design misty_dc
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_CORNER)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views $root/build/flow/views
file mkdir $out

# libraries of the step's corner
# The SRAMs have a typical view only, which every corner uses.
set corner_lib [dict get {slow ss_100C_1v60 fast ff_n40C_1v95 views tt_025C_1v80} $step]
read_liberty $cell_libs/sky130_fd_sc_hd__$corner_lib.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $views/${sram}_TT_1p8V_25C.lib
}
read_db $odb

# extract parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

if {$step eq "views"} {
    # netlist, abstract and parasitics
    write_verilog $out/$design.v
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_spef $out/$design.spef

    # constraints of both modes as the block was closed
    foreach mode {func shift} {
        read_sdc $root/constraints/${design}_$mode.sdc
        write_sdc $out/${design}_$mode.sdc
    }

    # pin order by edge
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set channel [open $out/${design}_pins.csv w]
    puts $channel "pin,direction,edge,order,layer,x_um,y_um"
    set rows {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y >= [$die yMax] - 1000} {
                    set edge north
                    set key $x
                } elseif {$y <= [$die yMin] + 1000} {
                    set edge south
                    set key $x
                } elseif {$x <= [$die xMin] + 1000} {
                    set edge west
                    set key [expr {-$y}]
                } else {
                    set edge east
                    set key [expr {-$y}]
                }
                lappend rows [list $edge $key [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach edge {north east south west} {
        set order 0
        foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
            lassign $row edge key name direction layer x y
            incr order
            puts $channel [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name [string tolower $direction] $edge $order $layer \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    close $channel
    puts "handoff: netlist, LEF, SPEF, SDC and pin order in $out"
} else {
    # timing model of one corner
    # The SDC leaves out its driving cells for this, so that the model does not count them into every arc.
    set ::misty_views 1
    read_sdc $root/constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model $out/${design}_$corner_lib.lib
    puts "handoff: Liberty for $corner_lib in $out"
}
