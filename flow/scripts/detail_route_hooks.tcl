# Misty-DC hook before detailed routing

# insert decap where the supply drops most, before the router fixes the wires around it
# Each cell's capacitance is its gate area at 8.4 fF/um2, in pF. The 100 pF fill about a quarter of the free sites
# and leave room for the antenna diodes of the detailed router.
set_pdnsim_net_voltage -net VDD -voltage 1.8
analyze_power_grid -net VDD
insert_decap -target_cap 100 -net VDD -cells {
    sky130_fd_sc_hd__decap_12 0.0564
    sky130_fd_sc_hd__decap_8 0.0345
    sky130_fd_sc_hd__decap_6 0.0235
    sky130_fd_sc_hd__decap_4 0.0125
    sky130_fd_sc_hd__decap_3 0.0070
}
global_connect
check_placement -verbose
