# Misty-DC ECO round on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb

# keep the repair to the cells that the flow uses
# Without the platform's list the repair sized a buffer to a probe cell, whose met5 pad broke the grid check.
set_dont_use $::env(DONT_USE_CELLS)

# time with sign-off's func mode, in which scan_en and scan_mode are held at 0
# Hold in shift is left to the tree stage: sign-off's port-delay helper takes one set of constraints a session.
set ::clock_tree_built 1
source $::env(MISTY_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# read sign-off's parasitics, one file a corner
foreach {corner spef} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    puts "eco: reading $spef.spef for corner $corner"
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef.spef
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    puts "eco: slew violations [sta::max_slew_violation_count]"
    puts "eco: capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report "before the repair"

# note each instance's master before the repair
set block [ord::get_db_block]
array set master_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# repair against the extracted parasitics
# The fill cells go first, so that new cells find sites.
remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
eco_report "after the repair, before routing"

# legalize only new and resized cells
# Every other cell is locked around the placer and unlocked after it, so that the placement that was timed stands.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
        continue
    }
    if {$master_before($name) ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source [file join [file dirname [info script]] place_hooks.tcl]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# count the cells that the repair added or resized
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
        incr added
    } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized"

# remove the antenna diodes, which the global route stage inserts again for the new routes
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        odb::dbInst_destroy $inst
        incr diodes
    }
}
puts "eco: $diodes antenna diodes removed"

# remove the signal wires, so that the flow's route stages route the block again
# An incremental global route of only the touched nets (about 1,700 in the base) ended with 19,696 overflow and
# made the detailed route worse, so the whole block is routed again from the same settings as the first route.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: wires of $removed nets removed"

global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/4_cts.sdc
file copy -force $::env(ECO_SOURCE_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
