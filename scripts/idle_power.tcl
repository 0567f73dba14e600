# Idle and full-load power
# Usage: POWER_STEP=netlist POWER_ODB=DB POWER_BUILD=DIR openroad -exit scripts/idle_power.tcl
#        POWER_STEP=power POWER_ODB=DB POWER_VCD=FILE POWER_SDC=FILE [POWER_SPEF=FILE] openroad -exit scripts/idle_power.tcl

set step $::env(POWER_STEP)
set build $::env(POWER_BUILD)

# plain names
# Instance and net names from a flat hierarchical synthesis hold '/' and '.', which simulation traces and
# read_vcd would split as hierarchy. Both steps rename them in the same order, so the names of the trace and
# of the analyzed design agree, while SDC and SPEF are read under the original names before the renaming.
proc plain_name {name} {
    upvar #0 used used
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    if {[regexp {^[0-9_]} $plain]} {
        set plain "n$plain"
    }
    set candidate $plain
    set suffix 0
    while {[dict exists $used $candidate]} {
        incr suffix
        set candidate "${plain}_$suffix"
    }
    dict set used $candidate 1
    return $candidate
}

proc rename_plain {} {
    upvar #0 used used
    set block [ord::get_db_block]
    set used [dict create]

    # keep the port names
    foreach bterm [$block getBTerms] {
        dict set used [[$bterm getNet] getName] 1
    }

    set renamed_nets 0
    foreach net [$block getNets] {
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set name [$net getName]
        set plain [plain_name $name]
        if {$plain != $name} {
            $net rename $plain
            incr renamed_nets
        }
    }

    set renamed_instances 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set plain [plain_name $name]
        if {$plain != $name} {
            $inst rename $plain
            incr renamed_instances
        }
    }
    puts "idle_power: renamed $renamed_instances instances and $renamed_nets nets"
}

# netlist for simulation
if {$step == "netlist"} {
    read_db $::env(POWER_ODB)
    rename_plain
    write_verilog $build/netlist.v
    exit
}

# libraries at the typical corner
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_libs [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib]
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# parasitics
# Without a SPEF the wires are estimated from placement with the platform's layer RC.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) != ""} {
    read_spef $::env(POWER_SPEF)
    puts "idle_power: parasitics from $::env(POWER_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "idle_power: parasitics estimated from placement"
}

# activity of the window
rename_plain
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

report_power -digits 4

# standard-cell power per unit of the top, by instance name
# Cells that the flow added under its own names are counted as "other".
set units [lsort -decreasing $::env(POWER_UNITS)]
set unit_power [dict create other 0.0]
foreach unit $units {
    dict set unit_power $unit 0.0
}
foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
    }
    set name [get_full_name $inst]
    set group other
    foreach unit $units {
        if {[string match "${unit}_*" $name]} {
            set group $unit
            break
        }
    }
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict set unit_power $group [expr {[dict get $unit_power $group] + $power}]
}
puts "standard-cell power per unit (mW)"
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $unit_power] {
    puts [format "unit %-24s %8.4f" $unit [expr {$power * 1000.0}]]
}

# standard-cell power per cell type, the ten largest
set type_power [dict create]
foreach inst [get_cells *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
        continue
    }
    set type [$master getName]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {![dict exists $type_power $type]} {
        dict set type_power $type [list 0 0.0]
    }
    lassign [dict get $type_power $type] count total
    dict set type_power $type [list [incr count] [expr {$total + $power}]]
}
set listed {}
dict for {type entry} $type_power {
    lappend listed [list $type {*}$entry]
}
puts "standard-cell power per cell type (mW), the ten largest"
foreach entry [lrange [lsort -index 2 -real -decreasing $listed] 0 9] {
    puts [format "type %-36s %6d cells %8.4f" [lindex $entry 0] [lindex $entry 1] [expr {[lindex $entry 2] * 1000.0}]]
}

# standard-cell power per part of the core clock's tree, by the names that the tree stage gives its cells
# Levels below a plane-gate clone are gated, those below an ungated driver are not. Registers, logic and the
# other clocks' trees are listed apart.
proc tree_part {name master} {
    if {[string match clock_trunk* $name]} {
        return trunk
    }
    if {[regexp {_gate_tap[0-9]+$} $name]} {
        return plane_gate_clones
    }
    if {[regexp {^clock_leaf_(.*)_(l0|l1|l2|leaf)_[0-9]+$} $name -> driver level]} {
        return [expr {[string match *_gate_tap* $driver] ? "gated_$level" : "ungated_$level"}]
    }
    if {[regexp {^clock_gate_[0-9]+_leaf} $name]} {
        return inferred_gate_buffers
    }
    if {[string match *sdlclkp* $master]} {
        return inferred_gates
    }
    if {[string match *clkbuf* $master] || [string match *clkdly* $master]} {
        return other_clock_buffers
    }
    if {[string match *df* $master] || [string match *dlx* $master]} {
        return registers
    }
    return logic
}
set part_power [dict create]
foreach inst [get_cells *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
        continue
    }
    set part [tree_part [get_full_name $inst] [$master getName]]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {![dict exists $part_power $part]} {
        dict set part_power $part [list 0 0.0]
    }
    lassign [dict get $part_power $part] count total
    dict set part_power $part [list [incr count] [expr {$total + $power}]]
}
puts "standard-cell power per part of the clock tree (mW)"
foreach part [lsort [dict keys $part_power]] {
    lassign [dict get $part_power $part] count total
    puts [format "part %-36s %6d cells %8.4f" $part $count [expr {$total * 1000.0}]]
}
