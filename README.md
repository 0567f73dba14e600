# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts: about 46,000 cells and eight
SRAMs, in a base outline and in revision B, which is narrower on the east
side.

![Placed base revision](doc/images/placed_base.png)

The picture shows the placed base revision (run 002, RTL of commit 610c3ad),
drawn by `scripts/layout_picture.tcl`: plane 0's line buffers in the north
row, plane 1's in the south row, the two CLUTs in the band and the logic
around them.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lost pixels at full load | 0 | 0 | `signoff --only bench`, commit 3e7bfd9 |
| Setup, clk_core, placed, ideal clocks, ss_100C_1v60 | no negative slack | +0.264 ns base, +0.340 ns B | run 002 |
| Setup, clk_apb and clk_pix, same | no negative slack | +8.79 / +2.41 ns base | run 002 |
| Starting utilization, base | 42% | 41.82% | run 002 |
| Starting utilization, revision B | 47% | 46.25% (open) | run 002 |
| Synthesized cells | about 37,000 planned | 46,249 (open) | run 001 |
| Hold at ff_n40C_1v95 | no negative slack | not yet measured | |
| Core clock insertion delay | 3.5 ns at most | not yet measured | |
| Core clock skew | 0.6 ns at most | not yet measured | |
| Standard-cell idle power | 15% of full load at most | not yet measured | |
| Static IR drop | 3% per rail | not yet measured | |
| DRC and LVS | clean | not yet run | |

## What is closed and what is open

Closed: the specification, interface and integration notes, the design
review table, the reference model, the RTL of every unit at full size with
its eight SRAMs, the testbench (all twelve runs pass on the RTL), the SDC for
`func` and `shift`, and the flow through detailed placement of both
revisions with the floorplan check.

Open:

- Revision B's outline still has the planned 67 um strip, which gives 46.25%
  starting utilization, not 47%.
- The design synthesizes to 46,249 cells at `DECODE_WIDTH` 1, the width
  nearest the planned 37,000, because the return buffers, output FIFO and
  CLUT write queues are flip-flops.
- Global route of placed revision B overflows over the macro rows (run 002).
- Scan insertion, the clock tree, routing, GDS and the whole sign-off run
  have not been done, so the design is not signed off.
- The fabric's loaded read latency (96 core cycles) is the specification's
  assumption and awaits the block owner's confirmation.

## Using it

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, `bc` and GNU make.
Only `signoff` decides whether the design is signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the model's self-check, the bench with mutants, the flow through global placement of both revisions, `signoff --early` and the floorplan check |
| `make model` | regenerates the bench cases in `tests/cases/` from `model/` |
| `make bench` | `signoff run signoff/misty_dc.toml --only lock,design,bench` |
| `make flow-place REVISION=base` | synthesis through detailed placement (`REVISION=b` for revision B) |
| `make flow-ci REVISION=b` | the flow through global placement with its checks |

The documents are in `doc/`: the specification, the interface (ports,
registers, commands and formats), the integration notes, the verification
plan and the design review table. `runs/` records each run that decided
something.
