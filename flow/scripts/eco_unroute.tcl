# Misty-DC ECO round: free a pin that the detailed router could not reach through the kept wires
#
# On run 053's revision B the incremental round's detailed route stopped in its first pass with
#   [ERROR DRT-1231] Pin u_regs/slot_table_register\[22\]$_DFFE_PN1P_/SCE does not have access point
# on a register that the repair had not touched. A detailed route of the same database with the kept wires of that
# register's six nets removed went past the point where it had stopped; with the wires kept it stopped there again at
# four and at seven threads (runs/056). This script reads the pin from the failed route's log, removes the wires of
# every signal net on that pin's instance from the round's global-route database and writes it back, keeping the
# nets' global-route guides, so that the router routes those nets again from them. The flow's ECO stage calls it
# after a failed detailed route whose log names such a pin, and routes again; any other failure stops the stage.

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]

set log [open $::env(ECO_ROUTE_LOG)]
set text [read $log]
close $log
if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "eco_unroute: no DRT-1231 line in $::env(ECO_ROUTE_LOG)"
}
set slash [string last / $pin]
set inst_name [string range $pin 0 [expr {$slash - 1}]]
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
    error "eco_unroute: instance $inst_name of pin $pin is not in the database"
}
set removed {}
foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        error "eco_unroute: net [$net getName] has no global-route guide"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend removed [$net getName]
    }
}
puts "eco_unroute: pin $pin without access point; wires of [llength $removed] nets of $inst_name removed:\
    [join $removed {, }]"
if {[llength $removed] == 0} {
    error "eco_unroute: $inst_name has no net with a kept wire, so routing again would stop at the same pin"
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
