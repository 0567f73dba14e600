# Misty-DC core clock insertion delay and skew
# Usage: CLOCK_ODB=DB.odb openroad -exit scripts/clock_insertion.tcl
# Optional: CLOCK_SPEF_DIR holding CORNER.spef for each corner (else parasitics are estimated from the placement),
# CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT in ns (the specification's 3.5 and 0.6).
# Each corner and mode is measured in a session of its own, which this script starts.

set root [file normalize [file join [file dirname [info script]] ..]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set slow_corner ss_100C_1v60
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]

# measure one corner and mode
# Every core-clock sink is a register clock pin or an SRAM clock pin that clk_core reaches, through the plane
# gates and the inferred gates. Arrivals are rising, from the clk_core port, with the SDC's late derate, and
# again without any derate.
proc measure {root corner mode} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib [glob [file join $root build flow views *.lib]] {
        read_liberty $lib
    }
    read_db $::env(CLOCK_ODB)
    set ::clock_tree_built 1
    source [file join $root constraints misty_dc_$mode.sdc]
    if {[info exists ::env(CLOCK_SPEF_DIR)]} {
        set spef [file join $::env(CLOCK_SPEF_DIR) $corner.spef]
        if {![file exists $spef]} {
            puts "$spef is missing"
            exit 1
        }
        read_spef $spef
        set parasitics "extracted ($spef)"
    } else {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from the placement"
    }

    # collect the sinks
    set sinks {}
    foreach pin [concat [all_registers -clock clk_core -clock_pins] [get_pins -hierarchical */u_macro/clk*]] {
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0} {
            dict set sinks [get_full_name $pin] $pin
        }
    }

    foreach derate {late none} {
        if {$derate eq "none"} {
            unset_timing_derate
        }
        set arrivals {}
        dict for {name pin} $sinks {
            lappend arrivals [list [get_property $pin arrival_max_rise] $name]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set latest [lindex $arrivals end 0]
        set earliest [lindex $arrivals 0 0]
        puts [format "RESULT %s %s %s %d %d %.3f %.3f" $mode $corner $derate [dict size $sinks] \
            [llength [lsearch -all [dict keys $sinks] */u_macro/clk*]] $latest $earliest]
        foreach order {latest earliest} entries [list [lreverse [lrange $arrivals end-4 end]] [lrange $arrivals 0 4]] {
            foreach entry $entries {
                puts [format "SINK %s %s %.3f %s" $derate $order {*}$entry]
            }
        }
    }
    puts "parasitics $parasitics"
}

if {[info exists ::env(CLOCK_MEASURE)]} {
    lassign $::env(CLOCK_MEASURE) corner mode
    measure $root $corner $mode
    exit
}

if {![info exists ::env(CLOCK_ODB)] || ![file exists $::env(CLOCK_ODB)]} {
    puts "clock_insertion: FAIL, set CLOCK_ODB to a placed database"
    exit 1
}
puts "clock_insertion: $::env(CLOCK_ODB), limits $insertion_limit ns insertion and $skew_limit ns skew at $slow_corner"
set failures 0
foreach corner $corners {
    foreach mode $modes {
        puts "clock_insertion: measuring $mode at $corner"
        set ::env(CLOCK_MEASURE) [list $corner $mode]
        if {[catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} log]} {
            puts $log
            puts "  FAIL  $mode $corner: the measurement did not run"
            incr failures
            continue
        }
        set results [regexp -all -inline -line {^RESULT .*$} $log]
        if {[llength $results] != 2} {
            puts $log
            puts "  FAIL  $mode $corner: no result"
            incr failures
            continue
        }
        regexp -line {^parasitics .*$} $log parasitics
        puts "  $parasitics"
        foreach result $results {
            lassign $result -> - - derate count macro_count latest earliest
            set skew [expr {$latest - $earliest}]
            set judged [expr {$corner eq $slow_corner && $derate eq "late"}]
            set ok [expr {!$judged || ($latest <= $insertion_limit && $skew <= $skew_limit)}]
            set verdict [expr {!$judged ? "info" : $ok ? "pass" : "FAIL"}]
            puts [format "  %-4s  %-5s %s, %s derate: %d sinks (%d SRAM clock pins), insertion %.3f ns, skew %.3f ns" \
                $verdict $mode $corner $derate $count $macro_count $latest $skew]
            if {!$ok} {
                incr failures
            }
            if {$derate ne "late"} {
                continue
            }
            foreach line [regexp -all -inline -line "^SINK $derate .*\$" $log] {
                regexp {^SINK \S+ (\S+) (\S+) (.*)$} $line -> order arrival sink
                set note [expr {[string match */u_macro/clk* $sink] ? " (SRAM, typical-only view, estimate)" : ""}]
                puts [format "        %-8s %7.3f ns  %s%s" $order $arrival $sink $note]
            }
        }
    }
}
if {$failures} {
    puts "clock_insertion: FAIL, $failures problems"
    exit 1
}
puts "clock_insertion: pass"
