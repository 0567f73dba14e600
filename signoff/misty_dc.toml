# Misty-DC, both revisions
# Revision B: signoff run signoff/misty_dc.toml -D level=misty_dc_b -D revision=b
include = "signoff/misty_dc.limits.toml"
design = "design.json"
name = "$level"
patience = 4

[vars]
level = "misty_dc"
revision = "base"

[files]
synth = "build/flow/base/results/sky130hd/misty_dc/base/1_2_yosys.v"
odb = "build/flow/$revision/results/sky130hd/$level/$revision/6_final.odb"
gds = "build/flow/$revision/results/sky130hd/$level/$revision/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/misty_dc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/misty_dc_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# scan is stitched in the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode at 0"

# drive and load at every pin, as the integration notes state
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# tester budget for every pin in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_line_buffer*/u_ram*/u_macro/addr0*", "u_line_buffer*/u_ram*/u_macro/addr1*", "u_line_buffer*/u_ram*/u_macro/wmask0*", "u_clut*/u_ram/u_macro/addr0*", "u_clut*/u_ram/u_macro/addr1*", "u_clut*/u_ram/u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns input slew that no cell meets; the flow's run-time copy drops it and the SDC's 0.75 ns set_max_transition bounds them"
