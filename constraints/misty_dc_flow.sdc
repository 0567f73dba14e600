# Misty-DC constraints for the flow
# These are the functional constraints with scan_en and scan_mode left free. Placement and repair then see the
# scan_en net and the scan inputs and buffer them, and hold is repaired on the shift paths too. Sign-off's func and
# shift modes hold both pins by case analysis. ORFS reads a copy of this file from its results folder, so the
# functional constraints are found by the path that flow/config.mk exports.
set ::misty_flow 1
source $::env(MISTY_FUNC_SDC)
