# Misty-DC CI check after global placement
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.

set results $::env(FLOW_RESULTS)
set root [file join [file dirname [info script]] .. ..]
set failures 0

proc check {ok message} {
    upvar #0 failures failures
    if {$ok} {
        puts "  pass  $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob [file join $root build flow views *.lib]] {
    read_liberty $lib
}
read_db [file join $results 3_3_place_gp.odb]
set block [ord::get_db_block]
puts "ci_check: [file join $results 3_3_place_gp.odb]"

# constraints: each mode's SDC reads without a warning, so no object query comes back empty
puts "constraints"
foreach mode {shift func} {
    set path [file join $root constraints misty_dc_$mode.sdc]
    utl::teeStringBegin
    set read_ok [expr {![catch {source $path} message]}]
    set log [utl::teeStringEnd]
    if {!$read_ok} {
        puts "    $message"
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
    check [expr {$read_ok && $warnings == 0}] "misty_dc_$mode.sdc reads without error or warning ($warnings messages)"
}

# every endpoint constrained in the functional mode, which was read last
puts "timing setup"
check [check_setup -verbose] "check_setup is clean in the functional mode"

# macros: fixed, inside the core, on the manufacturing grid, in a legal orientation, apart
puts "macros"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set legal [expr {$orient eq "R0" || ($orient eq "MX" && [$master getSymmetryX]) || ($orient eq "MY" && [$master getSymmetryY]) \
        || ($orient eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    check [expr {[$inst isFixed] && $legal && $inside && $on_grid}] \
        "[$inst getName]: fixed [$inst isFixed], orientation $orient legal $legal, inside the core $inside, on grid $on_grid"
}
set overlaps 0
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "    [$first getName] overlaps [$second getName]"
            incr overlaps
        }
    }
}
check [expr {[llength $macros] == 8 && $overlaps == 0}] "[llength $macros] macros, none overlapping another"

# supplies: every supply pin on a supply net, and the grid joined to every fixed instance and to its pins
puts "supplies"
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$floating < 10} {
                puts "    [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr floating
        }
    }
}
check [expr {$floating == 0}] "every supply pin on a supply net ($floating not)"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    check [expr {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0}] "$name has block pins"
    check [expr {$net ne "NULL" && ![catch {check_power_grid -net $name -floorplanning}]}] "$name grid reaches every fixed instance and pin"
}

if {$failures} {
    puts "ci_check: FAIL, $failures problems"
    exit 1
}
puts "ci_check: pass"
