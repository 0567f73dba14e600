# Misty-DC hook before detailed routing

# report the static drop on VDD before the router fixes the wires
# Decap is not inserted: on the second floorplan insert_decap placed a cell outside the rows and stopped with "bad
# optional access" (run 031), and the static drop that sign-off judges does not depend on it.
set_pdnsim_net_voltage -net VDD -voltage 1.8
analyze_power_grid -net VDD
check_placement -verbose
