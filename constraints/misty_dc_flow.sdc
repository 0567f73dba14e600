# Misty-DC constraints for the flow
# These are the functional constraints with scan_en and scan_mode left free. Placement and repair then see the
# scan_en net and the scan inputs and buffer them, and hold is repaired on the shift paths too. Sign-off's func and
# shift modes hold both pins by case analysis.
set ::misty_flow 1
source [file join [file dirname [info script]] misty_dc_func.sdc]
