# Misty-DC clock-path slew
# Usage: SLEW_ODB=6_final.odb SLEW_SPEF_DIR=DIR openroad -exit scripts/clock_slew.tcl
# DIR holds sign-off's extracted CORNER.spef for each corner. SLEW_SDC_DIR may name another folder with both
# modes' SDC. Each corner and mode is measured in a session of its own, which this script starts.

set root [file normalize [file join [file dirname [info script]] ..]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set sdc_dir [expr {[info exists ::env(SLEW_SDC_DIR)] ? $::env(SLEW_SDC_DIR) : [file join $root constraints]}]
set listed 5

# name the kind of a clock pin from its cell
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return SRAM
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        return diode
    } elseif {[regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $name]} {
        return buffer
    } elseif {[regexp {__s?dlclkp_} $name]} {
        return gate
    } elseif {[regexp {__mux2i?_} $name]} {
        return mux
    } elseif {[regexp {__dl(x|rt|rb)} $name]} {
        return latch
    } elseif {[$master isSequential]} {
        return register
    }
    return other
}

# measure one corner and mode
# The clock network is every pin on a net that a clock reaches as a clock, up to and including the sinks' clock
# pins. Antenna diodes on those nets are not clock-tree pins and are only counted.
proc measure {root sdc_dir corner mode} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib [glob [file join $root build flow views *.lib]] {
        read_liberty $lib
    }
    read_db $::env(SLEW_ODB)
    set ::clock_tree_built 1
    source [file join $sdc_dir misty_dc_$mode.sdc]

    # read the clock-path limits as the tool holds them
    set limits {}
    set sdc_file [file tempfile sdc_path /tmp/clock_slew.sdc]
    close $sdc_file
    write_sdc $sdc_path
    set file [open $sdc_path]
    foreach line [split [read $file] \n] {
        if {![string match "set_max_transition *-clock_path*" $line]} {
            continue
        }
        set value [lsearch -inline -regexp [split $line] {^[0-9.]+$}]
        if {$value eq "" || ![regexp {\[get_clocks \{?([^\}\]]*)\}?\]} $line -> names]} {
            puts "  FAIL  $mode $corner: unparsed limit: $line"
            exit 1
        }
        foreach name $names {
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name $value
            }
        }
    }
    close $file
    file delete $sdc_path
    set missing {}
    foreach clock [all_clocks] {
        if {![dict exists $limits [get_name $clock]]} {
            lappend missing [get_name $clock]
        }
    }
    if {[llength $missing]} {
        puts "  FAIL  $mode $corner: the SDC sets no clock-path slew limit for [join $missing {, }]\
            (set_max_transition VALUE -clock_path \[all_clocks\])"
        exit 1
    }
    read_spef [file join $::env(SLEW_SPEF_DIR) $corner.spef]

    # collect the clock network's pins with the limit of their clock
    set pins {}
    set diodes 0
    set unclocked 0
    foreach db_net [sta::find_all_clk_nets] {
        set terms {}
        foreach iterm [$db_net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [cell_kind [[$iterm getInst] getMaster]]
        }
        foreach bterm [$db_net getBTerms] {
            lappend terms [$bterm getName] port
        }
        foreach {name kind} $terms {
            if {[dict exists $pins $name]} {
                continue
            }
            if {$kind eq "diode"} {
                incr diodes
                continue
            }
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                puts "  FAIL  $mode $corner: the timer does not know $name"
                exit 1
            }
            set limit ""
            foreach clock [get_property $pin clocks] {
                set value [dict get $limits [get_name $clock]]
                if {$limit eq "" || $value < $limit} {
                    set limit $value
                }
            }
            if {$limit eq ""} {
                incr unclocked
                continue
            }
            dict set pins $name [list [get_property $pin slew_max] $limit $kind]
        }
    }

    # report the count, the worst pins and the SRAM clock pins
    set kinds {}
    set over 0
    set worst {}
    set sram_worst ""
    set sram_over 0
    dict for {name entry} $pins {
        lassign $entry slew limit kind
        dict incr kinds $kind
        lappend worst [list $slew $limit $kind $name]
        if {$slew > $limit} {
            incr over
        }
        if {$kind eq "SRAM"} {
            if {$sram_worst eq "" || $slew > [lindex $sram_worst 0]} {
                set sram_worst [list $slew $name]
            }
            if {$slew > $limit} {
                incr sram_over
            }
        }
    }
    set worst [lsort -real -decreasing -index 0 $worst]
    set counts [lmap kind {buffer gate mux latch register SRAM port other} {
        expr {[dict exists $kinds $kind] ? "[dict get $kinds $kind] $kind" : [continue]}
    }]
    set top [lindex $worst 0]
    puts [format "  %-4s  %-5s %s: %d clock pins, %d over the limit, worst %.3f ns against %.3f ns" \
        [expr {$over ? "FAIL" : "pass"}] $mode $corner [dict size $pins] $over [lindex $top 0] [lindex $top 1]]
    puts "        pins: [join $counts {, }]; not counted: $diodes antenna diode pins, $unclocked that no clock reaches"
    foreach entry [lrange $worst 0 [expr {$::listed - 1}]] {
        lassign $entry slew limit kind name
        puts [format "        %.3f ns  %s (%s%s)" $slew $name $kind [expr {$kind eq "SRAM" ? ", estimate" : ""}]]
    }
    if {$sram_worst ne ""} {
        puts [format "        SRAM clock pins: %d, %d over, worst %.3f ns at %s (estimate: the SRAMs have only a typical view)" \
            [dict get $kinds SRAM] $sram_over {*}$sram_worst]
    }
    puts "RESULT [dict size $pins] $over"
}

if {[info exists ::env(SLEW_MEASURE)]} {
    lassign $::env(SLEW_MEASURE) corner mode
    measure $root $sdc_dir $corner $mode
    exit
}

# check the inputs
if {![info exists ::env(SLEW_ODB)] || ![file exists $::env(SLEW_ODB)]} {
    puts "clock_slew: FAIL, set SLEW_ODB to the final database"
    exit 1
}
set failures 0
foreach corner $corners {
    if {![info exists ::env(SLEW_SPEF_DIR)] || ![file exists [file join $::env(SLEW_SPEF_DIR) $corner.spef]]} {
        puts "clock_slew: FAIL, no extracted parasitics for $corner (SLEW_SPEF_DIR/$corner.spef)"
        exit 1
    }
}
foreach mode $modes {
    if {![file exists [file join $sdc_dir misty_dc_$mode.sdc]]} {
        puts "clock_slew: FAIL, [file join $sdc_dir misty_dc_$mode.sdc] is missing"
        exit 1
    }
}
puts "clock_slew: $::env(SLEW_ODB), parasitics from $::env(SLEW_SPEF_DIR), constraints from $sdc_dir"

foreach corner $corners {
    foreach mode $modes {
        puts "clock_slew: measuring $mode at $corner"
        set ::env(SLEW_MEASURE) [list $corner $mode]
        set status [catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} log]
        puts [join [regexp -all -inline -line {^  .*$} $log] \n]
        if {![regexp -line {^RESULT ([0-9]+) ([0-9]+)$} $log -> count over] || $status} {
            if {![regexp -line {^  FAIL} $log]} {
                puts [join [lrange [split $log \n] end-20 end] \n]
                puts "  FAIL  $mode $corner: the measurement did not finish"
            }
            incr failures
            continue
        }
        if {$count == 0} {
            puts "  FAIL  $mode $corner: no clock pins found"
            incr failures
        } elseif {$over} {
            incr failures
        }
    }
}
if {$failures} {
    puts "clock_slew: FAIL, $failures of [expr {[llength $corners] * [llength $modes]}] corners and modes"
    exit 1
}
puts "clock_slew: pass"
