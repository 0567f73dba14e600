# Misty-DC base revision
include = ["signoff/misty_dc.limits.toml", "signoff/misty_dc.common.toml"]
name = "$level"

[vars]
level = "misty_dc"
revision = "base"
stage = "6_final"
synthesis = "base"
