# Misty-DC base revision
include = ["signoff/misty_dc.limits.toml", "signoff/misty_dc.common.toml"]
name = "$level"

[vars]
level = "misty_dc"
revision = "base"
stage = "6_final"
# the final stage's variant; make signoff ECO=1 gives the ECO round's (base_eco) with -D
variant = "base"
synthesis = "base"
