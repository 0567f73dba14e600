# Misty-DC well taps
# A 6 um halo beside the macros removes the rows in the 11 um gaps, which would be too short for a tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 6.0 -halo_width_y 2.0
