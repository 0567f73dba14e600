# Misty-DC hold and removal repair in scan shift, a session of its own after the clock-tree stage
#
# The flow's constraints are functional: the three clocks are asynchronous there, hold is not checked between them,
# and removal is not checked from the reset ports. Sign-off's shift mode times the three clocks as one group at
# 25 MHz with scan_en and scan_mode held at 1, so it checks hold on the crossings and removal at every reset
# synchronizer against its reset port. The removal time of a synchronizer's flip-flop at the slow corner (about
# 0.7 ns) is longer than the path from the port, so those checks failed by 0.7 to 0.9 ns however well the trees
# were balanced (run 034: -0.92 ns at 64 endpoints). This session reads the tree stage's database with sign-off's
# shift constraints alone, at both of the flow's corners, repairs hold (which covers removal) with the flow's hold
# margin, legalizes the new cells and writes the database back. The stage's functional SDC stays as it was. The
# cells that it adds lie on the crossings and reset paths, which the functional constraints bound only by maximum
# delays of 5 ns (from a reset port) and 12.5 ns (between clocks).
#
# flow/Makefile runs it through ORFS's run target, with ORFS's environment, right after the tree stage.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
# keep the repair to the cells that the flow uses, as ORFS's own stages do
# The platform's list bars the probe cells, whose met5 pad breaks the grid check (run 038), and the low-power cells.
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source [file normalize [file join [file dirname [info script]] .. .. constraints misty_dc_shift.sdc]]
# The functional bounds on the same paths, as in the functional constraints (asynchronous resets, clock-domain
# crossings), so that the repair adds no delay that breaks them: without them it put a 1.7 ns delay cell at
# rst_core_n, ahead of every flip-flop's reset, and broke the 5 ns bound by 0.76 ns. The functional constraints
# give the reset ports no input delay; the shift constraints give them 10 ns after the mean clock arrival at the
# port registers. The reset ports' 5 ns path bound therefore stands here as 15 ns with the clock latencies counted:
# the path may take 5 ns less the amount by which the capturing register's clock arrives before that mean, which
# is no looser than the functional bound.
set_max_delay 15.0 -from [get_ports {rst_core_n rst_apb_n rst_pix_n}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_apb clk_pix}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks {clk_apb clk_pix}] -to [get_clocks clk_core]
# The scan inputs' paths are left to the functional repair: the functional constraints time them on the core clock
# with the tester's 10 ns input delay, so they have 2.5 ns, and a hold delay cell added here (1.2 ns at scan_in[0])
# broke that bound by 0.5 ns.
set_false_path -hold -from [get_ports {scan_in[*]}]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "shift_hold: before the repair"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
puts "shift_hold: after the repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -format end

# legalize the hold buffers, with the flow's placement settings
source [file join [file dirname [info script]] place_hooks.tcl]
detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
