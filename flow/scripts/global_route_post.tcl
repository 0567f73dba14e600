# Misty-DC hook after global routing

# repair antennas with diodes and a 30% margin on the ratio
# The SRAMs' pins carry the gate area that the run-time LEF gives them, so nets into them are repaired too.
repair_antennas -iterations 2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
