# Misty-DC hook after the clock tree

source [file join [file dirname [info script]] clock_root.tcl]

# read the constraints again with the tree built
# The SDC then propagates the clocks and counts the port delays from the mean clock arrival at the port registers,
# which exists only now. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(MISTY_SDC_FILE)
estimate_parasitics -placement

# bring clk_apb and clk_pix to the core clock's mean arrival, for scan shift
source [file join [file dirname [info script]] clock_balance.tcl]

# order the scan chains by clock arrival, then repair against the real tree
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# repair slew and capacitance, then setup and hold, against the real tree
# Global routing skips the stock incremental repair, so the design rules are repaired here. The reordered scan
# chains have long scan-input nets that break the slew limit otherwise.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# tie the supplies of the tree's and the repair's new cells
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
