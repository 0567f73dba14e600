# Misty-DC hook after global routing

# repair antennas with diodes, in up to five rounds, with a 30% margin on the ratio
# The SRAMs' pins carry the gate area that the run-time LEF gives them, so nets into them are repaired too.
# With ROUTE_WITH_OVERFLOW the repair's own routes may end with overflow too.
set antenna_args {-iterations 5 -ratio_margin 30}
if {$::env(ROUTE_WITH_OVERFLOW)} {
    lappend antenna_args -allow_congestion
}
repair_antennas {*}$antenna_args
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
