# Misty-DC revision B, the base netlist in an outline narrowed along the east edge
include = ["signoff/misty_dc_b.limits.toml", "signoff/misty_dc.common.toml"]
name = "$level"

[vars]
level = "misty_dc_b"
revision = "b"
stage = "6_final"
# the final stage's variant; make signoff ECO=1 gives the ECO round's (b_eco) with -D
variant = "b"
synthesis = "base"
