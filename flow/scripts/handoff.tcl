# Misty-DC hand-off views
# HANDOFF_STEP selects the session: views (netlist and abstract), func or shift (that mode's constraints), or slow or
# fast (that corner's timing model). HANDOFF_ODB is the final database, HANDOFF_SPEF_DIR holds sign-off's extracted
# parasitics (CORNER.spef) and HANDOFF_DIR takes the views.
set design misty_dc
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
file mkdir $out

# libraries of one corner
# The SRAMs have a typical view only, which every corner uses, as in sign-off.
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} [expr {$step eq "fast" ? "fast" : "slow"}]]
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $sram_libs/${sram}_TT_1p8V_25C.lib
}
read_db $::env(HANDOFF_ODB)

# name cells and nets as sign-off's extracted parasitics do
# The tree builder escapes the slash in the names that it derives from a kept module's nets, and sign-off's export
# writes them plain, so the netlist and the SPEF that are handed off agree.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

switch $step {
    views {
        # write the netlist and the abstract
        # The abstract covers met1 to met5 (and the layers below) over the whole block, because the grid's straps on
        # met4 and met5 and the signal routes leave no track that the SoC could use across it.
        write_verilog $out/$design.v
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
        puts "handoff: netlist and abstract in $out"
    }
    func -
    shift {
        # write one mode's constraints at the boundary
        # Read before the tree is built, so each port delay is the specification's budget against the clock at the
        # port, with no reference to a register inside the block. Each mode has a session of its own, because a
        # second read_sdc would keep the first mode's exceptions.
        read_sdc $root/constraints/${design}_$step.sdc
        write_sdc -no_timestamp $out/${design}_$step.sdc
        puts "handoff: $step constraints in $out"
    }
    slow -
    fast {
        # read sign-off's parasitics of this corner
        # Their divider is '|', so the '/' inside the flat netlist's escaped names stays part of each name.
        set spef $::env(HANDOFF_SPEF_DIR)/$corner.spef
        if {![file exists $spef]} {
            error "handoff: missing $spef (run sign-off on this revision first)"
        }
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        report_parasitic_annotation

        # write the timing model of func at this corner
        # The SDC leaves out its driving cells here, which would otherwise enter every arc. The model leaves out the
        # port delays and derates by itself.
        set ::misty_views 1
        set ::clock_tree_built 1
        read_sdc $root/constraints/${design}_func.sdc
        write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
        puts "handoff: Liberty for func at $corner in $out"
    }
    default {
        error "handoff: unknown step $step"
    }
}
