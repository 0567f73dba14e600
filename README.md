# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with about 46,000 synthesized
cells and eight SRAMs, in a base outline and in revision B, which is about
76 um narrower on the east side.

**The design is not signed off.** The RTL, testbench, constraints and the
flow through placement and clock tree are in place for both revisions, but
the block does not route yet, so no GDS, hand-off view or whole sign-off run
exists. The open items below say why.

![Base revision after the clock tree](doc/images/layout_base.png)

The base revision after the clock tree and repair (run 006, without scan),
drawn by `make picture`: plane 0's line
buffers in the north row with the AXI channel between the first two, plane
1's in the south row, the two CLUTs in the band and the logic around them.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lost pixels at full load | 0 | 0 | `signoff --only bench`, commit cb30779 |
| Setup, clk_core, after the tree, ss_100C_1v60 | no negative slack | -6.50 ns base with scan (run 022); +0.198 ns base without scan (run 006), -0.608 ns B (run 007) | flow, estimated parasitics |
| Setup, clk_apb and clk_pix, after the tree | no negative slack | +4.85 / +0.81 ns base with scan (run 022) | flow, estimated parasitics |
| Hold after the tree (0.15 ns margin) | no negative slack | -0.966 ns base with scan (run 022), +0.129 ns B (run 007) | flow, estimated parasitics |
| Core clock insertion delay, ss_100C_1v60 | 3.5 ns at most | 9.19 ns (stock tree, run 022), 6.39 ns (drawn trunk, run 006) | own check, open |
| Core clock skew, ss_100C_1v60 | 0.6 ns at most | 2.92 ns (run 022), 4.48 ns (run 006) | own check, open |
| Standard-cell idle power | 15% of full load at most | 11.4% (placed, no tree, no scan) | run 020, estimate |
| Static IR drop | 3% per rail | not measured | no routed layout |
| Starting utilization, base | 42% | 41.90% | CI floorplan check, commit a9da8e4 |
| Starting utilization, revision B | 47% | 46.99% | CI floorplan check, commit a9da8e4 |
| Global-route overflow | none | 25,809 to 47,629 (B, before the tree) | runs 003 and 007, open |
| DRC and LVS | clean | not run | no GDS |
| Synthesized cells | about 37,000 planned | 46,249 at `DECODE_WIDTH` 1 | run 001 |

Timing and power figures rest on parasitics estimated from the placement,
and the SRAMs have typical-only views, so they are estimates.

## What is closed and what is open

Closed:

- the specification, interface, integration notes, verification plan and
  design review table (`doc/`);
- the reference model and the twelve bench cases it generates;
- the RTL of every unit at full size with its eight SRAMs;
- the testbench: all twelve runs pass on the RTL, with mutants (two of two
  bars met, four survivors explained in `doc/verification.rst`) and coverage
  (90% of lines and branches reached);
- the SDC for `func` and `shift`, the clock-domain crossings (8 of 8 items
  on the placed base) and `signoff --early` on the placed, stitched base;
- scan replacement and stitching (eight chains of about 1,362 flip-flops,
  lockup latches between domains) and the scan flush test, which passed on
  a placed netlist;
- the flow through placement and clock tree for both revisions, with the
  floorplan check, the clock insertion check, the reset X-check (5 of 5) and
  the idle-power script.

Open, each with its figure in `signoff/pending`:

- **Density and routing.** After the tree and repair the band west of the
  CLUTs holds 81% of cells in the base with scan (run 022) and 78% in
  revision B without scan (run 007), against about 68% that routes on
  sky130hd. Legalization after the tree then moves cells by up to 224 um,
  which costs 6.5 ns of setup on clk_core. Global route does not converge on either
  revision, so there is no detailed route, GDS, hand-off view, IR-drop or
  DRC/LVS figure. The return buffers, output FIFO and CLUT write queues are
  flip-flops and take about 55% of the cell area.
- **Clock insertion and skew.** The drawn trunk reaches the plane gates in
  1.3 ns, but a return-buffer word sits behind two gates and each level of
  the leaf tree costs about 0.6 ns at the slow corner.
- **Cell count.** 46,249 synthesized cells against a plan of about 37,000,
  within sign-off's size limit.
- **Fabric latency.** The specification assumes a first read beat within 96
  core cycles; the block owner has not confirmed it.

## Using it

Tools that the project needs, all on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS from it signs the design
off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, Python 3, ImageMagick for the picture, `bc` and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the model's self-check, the reset X-check, the bench with mutants, the flow through global placement of both revisions with scan, `signoff --early` and the floorplan check |
| `make model` | regenerates the bench cases in `tests/cases/` from `model/` |
| `make bench` | `signoff run signoff/misty_dc.toml --only lock,design,bench` |
| `make flow-place REVISION=b` | synthesis through detailed placement (`REVISION=base` for the base) |
| `make flow-cts REVISION=b` | on through the clock tree and repair |
| `make signoff` | both revisions to GDS, hand-off views, the whole sign-off and the own checks |
| `make xcheck`, `make idle-power` | the reset X-check and the idle-power figure |

Revision B is signed off with the same configuration:
`signoff run signoff/misty_dc.toml -D level=misty_dc_b -D revision=b`.

The documents are in `doc/`. `runs/` records each run that decided
something, and `runs/runs.csv` lists them.
