# Misty-DC sign-off settings shared by both revisions
design = "design.json"
patience = 4

# In scan shift the tester drives the three clocks from one source. In func the SDC times them apart.
related_clocks = [["clk_core", "clk_apb", "clk_pix"]]

[files]
synth = "build/flow/$synthesis/results/sky130hd/misty_dc/$synthesis/1_2_yosys.v"
odb = "build/flow/$revision/results/sky130hd/$level/$variant/$stage.odb"
gds = "build/flow/$revision/results/sky130hd/$level/$variant/6_final.gds"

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

# scan chain pins outside scan shift: the tester's budget on clk_core
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_line_buffer*/u_ram*/u_macro/addr0*", "u_line_buffer*/u_ram*/u_macro/addr1*", "u_line_buffer*/u_ram*/u_macro/wmask0*", "u_clut*/u_ram/u_macro/addr0*", "u_clut*/u_ram/u_macro/addr1*", "u_clut*/u_ram/u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns input slew that no cell meets; the flow's run-time copy holds every SRAM input to 0.15 ns instead, what a driver beside the pin gives at the slow corner, and the SRAM's tables reach only 0.04 ns, so figures beyond it are extrapolated estimates"

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_apb_n", "rst_pix_n"]
reason = "each reset port reaches only two-flop chains: the mdc_reset_sync and mdc_link_reset chains of its own clock, which it clears at once and which release after two edges, and the mdc_link_reset chains of the other clocks, which sample it as data, so that there it asserts and releases after two edges of their clock"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_apb_n", "rst_pix_n"]
reason = "in scan mode each reset comes straight from its port, which the tester holds inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.apb_request_toggle", "u_regs.apb_ack_toggle", "u_regs.tg_request_toggle", "u_timing_gen.tg_ack_toggle", "u_timing_gen.event_toggle"]
stages = 3
reason = "handshake and line-event toggles, each through a three-flop mdc_sync, so that a toggle cleared by its own domain's reset arrives no earlier than the receiver's link reset, which samples that reset through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_pending", "u_output_fifo.read_gray", "u_output_fifo.write_gray", "u_output_fifo.read_binary[5]", "u_output_fifo.write_binary[5]"]
reason = "the interrupt level and the output FIFO's Gray pointers, each through a two-flop mdc_sync; synthesis merges each pointer's top Gray bit with its binary counter's"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.apb_request_write", "u_apb_bridge.apb_request_address", "u_apb_bridge.apb_request_wdata", "u_regs.apb_ack_rdata", "u_regs.apb_ack_error", "u_regs.tg_request_index", "u_regs.tg_request_write", "u_regs.tg_request_wdata", "u_timing_gen.tg_ack_rdata", "u_timing_gen.tg_ack_error", "u_timing_gen.event_frame", "u_timing_gen.event_line", "u_timing_gen.event_active", "u_output_fifo.storage"]
reason = "held by its handshake until the synchronized toggle of the same transfer arrives, and not reset, so no reset changes it while held; the FIFO entries are read only behind the synchronized write pointer"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock domain to another does so through a lockup latch"
