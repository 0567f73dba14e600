# Misty-DC functional mode

# clocks
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
create_clock -name clk_pix -period 13.468 [get_ports clk_pix]
set_clock_uncertainty -setup 0.4 [get_clocks {clk_core clk_pix}]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs held in their functional values
# The flow's constraints (misty_dc_flow.sdc) leave them free, so that repair builds the scan_en tree.
if {![info exists ::misty_flow]} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# port electrical environment: a buf_4 drives every input, and every output sees 10 fF
# The hand-off timing views are written without the driving cell, which would otherwise enter every arc.
if {![info exists ::misty_views]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# on-chip variation
# The SRAMs have only a typical view, so they get 10% instead of 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# slew limits
# The design-wide limit is the cells' own at the slow corner; at 0.75 ns it cost about 21,000 um2 of buffers
# (run 025). The flow's run-time SRAM Liberty holds every SRAM input to 0.15 ns in place of the kit's 0.04 ns on
# addr0, addr1 and wmask0, which no cell meets.
set_max_transition 1.5 [current_design]
# Clock paths are held to 0.24 ns at the slow corner, which keeps them near 0.15 ns at the typical corner, where
# slews are about 1.6 to 2 times smaller.
set_max_transition 0.24 -clock_path [all_clocks]

# port delays from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# AXI read master on clk_core
set axi_inputs [get_ports {axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 5.0 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 5.0 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# APB slave and interrupt on clk_apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set apb_clock [at_mean_arrival clk_apb]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# video output on clk_pix
set pix_outputs [get_ports {pix_data[*] pix_hsync pix_vsync pix_de}]
set pix_clock [at_mean_arrival clk_pix]
set_output_delay {*}$pix_clock -max 6.0 $pix_outputs
set_output_delay {*}$pix_clock -min 0.0 $pix_outputs

# scan ports, at the tester's shift-mode budget
# Before the chains are stitched scan_out is tied low and scan_in drives nothing.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 10.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 10.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

# asynchronous resets
# A reset port reaches only reset synchronizers, at their clear pins and, in the other domains, at the first stage's
# data pin. Their release is synchronous, and the bound keeps the route short.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n rst_pix_n}]
# Removal from a reset port has no clock edge to count from. The synchronizers time the release.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n rst_pix_n}]

# clock-domain crossings
# Core to APB carries the acknowledge through mdc_sync and the read data held until it returns. One core period
# keeps the data ahead of the synchronized acknowledge.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# APB to core carries the request through mdc_sync and the address and write data held with it. Bound as above.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Core to pixel carries the FIFO write pointer in Gray code, the FIFO entries and the line event toggle. One core
# period keeps each pointer within one code step at the synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
# Pixel to core carries the FIFO read pointer in Gray code, the event toggles and the timing-register
# acknowledge. Bound as above.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
# Hold is not checked from the core clock to the others. Each crossing ends on a synchronizer or on data that
# its handshake holds stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_apb clk_pix}]
# Hold is not checked into the core clock, for the same reason.
set_false_path -hold -from [get_clocks {clk_apb clk_pix}] -to [get_clocks clk_core]
