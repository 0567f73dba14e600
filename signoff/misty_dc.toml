# Misty-DC base revision
include = ["signoff/misty_dc.limits.toml", "signoff/misty_dc.common.toml"]
name = "$level"

[vars]
level = "misty_dc"
revision = "base"
stage = "6_final"
# the routed database after the ECO round; the ECO stage reads the final database before it with -D variant=REVISION
variant = "base_eco"
synthesis = "base"
