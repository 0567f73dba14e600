# Misty-DC scan flip-flop replacement
set block [ord::get_db_block]
set scan_mode [$block findNet scan_mode]
if {$scan_mode eq "NULL"} {
    error "scan_replace: the netlist has no scan_mode net"
}

# swap every flip-flop for its scan twin, keeping its name, place and connections
# The twin has two more pins, which the database cannot swap in place, so the cell is made again. SCD and SCE stay
# open until the chains are stitched after global placement: a scan_en net with every flip-flop on it takes the
# timing-driven placer's repair_design several minutes a pass.
set replaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> cell]} {
        continue
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$cell]
    if {$twin eq "NULL"} {
        error "scan_replace: [$inst getName] ([$master getName]) has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    dict incr replaced "[$master getName] -> [$twin getName]"
}

# open every clock gate in scan mode
# Synthesis ties the test enable of the inferred gates low; the plane gates already have scan_mode on it.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net eq $scan_mode} {
        continue
    }
    if {$net ne "NULL"} {
        $sce disconnect
        dict set ties [$net getName] $net
    }
    $sce connect $scan_mode
    incr gates
}

# remove the tie cells left without a load
set removed 0
dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    foreach driver $drivers {
        set used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set used 1
            }
        }
        if {$used || ![string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
            continue
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}

# join the supply pins of the new cells
global_connect

set total 0
dict for {swap count} $replaced {
    puts [format "scan_replace: %6d  %s" $count $swap]
    incr total $count
}
puts "scan_replace: $total flip-flops replaced, $gates clock gates joined to scan_mode, $removed tie cells removed"
