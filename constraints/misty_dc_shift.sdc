# Misty-DC scan shift mode

# clocks
# The tester drives all three clock ports at 25 MHz from one source, so they are timed as one synchronous group.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.4 [get_clocks {clk_core clk_pix}]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs held for shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Clock paths are held to 0.24 ns at the slow corner, as in func.
set_max_transition 0.24 -clock_path [all_clocks]

# port delays from the mean clock arrival at the port registers
# The tester drives and samples every port with a 10 ns budget, on the clock of the port's domain.
source /opt/signoff/sdc.tcl

# AXI, core reset and scan chains on clk_core
set core_inputs [get_ports {axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid rst_core_n scan_in[*]}]
set core_outputs [get_ports {axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready scan_out[*]}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB, interrupt and APB reset on clk_apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] rst_apb_n}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set apb_clock [at_mean_arrival clk_apb]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# video output and pixel reset on clk_pix
set pix_inputs [get_ports rst_pix_n]
set pix_outputs [get_ports {pix_data[*] pix_hsync pix_vsync pix_de}]
set pix_clock [at_mean_arrival clk_pix]
set_input_delay {*}$pix_clock -max 10.0 $pix_inputs
set_input_delay {*}$pix_clock -min 0.0 $pix_inputs
set_output_delay {*}$pix_clock -max 10.0 $pix_outputs
set_output_delay {*}$pix_clock -min 0.0 $pix_outputs
