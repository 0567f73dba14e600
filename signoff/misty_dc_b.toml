# Misty-DC revision B, the base netlist in an outline narrowed along the east edge
include = ["signoff/misty_dc_b.limits.toml", "signoff/misty_dc.common.toml"]
name = "$level"

[vars]
level = "misty_dc_b"
revision = "b"
stage = "6_final"
# the routed database after the ECO round; the ECO stage reads the final database before it with -D variant=REVISION
variant = "b_eco"
synthesis = "base"
