# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with 46,105 synthesized cells
and eight SRAMs, in a base outline and in revision B, which is 84.64 um
narrower on the east side.

**The design is not signed off.** The second floorplan (runs 029 to 035)
takes both revisions through placement and the drawn clock tree, but global
routing still ends with overflow (17,112 in the base and 20,508 in revision B,
run 035), so the committed flow stops there. To get sign-off's figures and
the hand-off views, `ROUTE_WITH_OVERFLOW=1` lets the route go on to GDS with
the overflow left in it; the whole sign-off of those layouts gives SIGNOFF
OPEN on both revisions, 22 checks passed on each, with the routing, DRC, LVS,
antenna, timing, clock and electrical misses that an unfinished route brings.
Every miss stands in `signoff/pending` with its figure.

The cut that binds is the CLUT column's west edge: after the tree, 554 nets
(base) and 576 (revision B) join band cells on its two sides, against about
680 horizontal tracks in the strip above the CLUTs and the channel under
them, so the router sends the rest round over the macros, where 91% of the
overflow lies in run 035 (specification, Wire budgets).

Run 035 built both revisions with the same flow (commit ad20982). Its tree
stage keeps a buffer in front of every `scan_in` port, which sign-off's port
check had missed since run 031, and ends with a hold repair in a session of
its own under the `shift` constraints, which took removal in scan shift from
-0.92 ns at 64 endpoints to passing and shift hold from -1.71 ns to -0.69 ns
(base). Revision B now has run 034's clock tree too. Moving the port buffers
beside their pins (run 036) did not help on the unfinished route and was taken
back.

![Base revision of run 035 after detailed routing](doc/images/layout_base.png)

The base revision of run 035 after three passes of detailed routing with the
global route's overflow left in it, drawn by `make picture`: plane 0's line
buffers in the north row, mirrored so that their read ports face the band,
with the AXI channel between the first two; plane 1's in the south row; the
two CLUTs on the band's south edge with the capture rows under them; the
routing channels without rows; and the logic in the band. The wires drawn
over the macros are the nets that the router could not fit into the band.
Revision B's layout of run 035 is in `doc/images/layout_b.png`.

## Targets

Every figure is from run 035, unless the row names another run: the flow at
commit ad20982 (base at eight threads, revision B at four) from run 030's
placements, and the whole sign-off of each revision at commit ad20982. The
base was built again after run 036 with the same flow and gave the same
figures in sign-off at commit 6074e73; its hand-off views and the figures
read from them come from that rebuild (`runs/035_shift_hold_port_buffers.rst`,
sign-off's figures in `runs/signoff.csv`).

| Target | Limit | Base | Revision B | Source |
|---|---|---|---|---|
| Lost pixels at full load | 0 | 0 | 0 | sign-off `bench` |
| Starting utilization | 42% base, 47% B | 41.86% | 46.97% | floorplan check, run 030 |
| Die area | 3,316,000 and 3,190,000 um2 | 3,302,780 um2 | 3,179,612 um2 | sign-off `goals` |
| Global-route overflow | none | 17,112 | 20,508 | flow |
| Band density after tree and repair | 62% base, 66% B | 71.1% | 75.1% | `make density` |
| Router violations | none | 19,615 | 33,985 | sign-off `routing` |
| DRC violations | none | 26,836 | 30,945 | sign-off `drc` |
| Setup, func, ss_100C_1v60 | no negative slack | -2.55 ns, 909 endpoints | -3.41 ns, 248 endpoints | sign-off `slack` |
| Hold, func, ss / ff | no negative slack | -0.18 / -0.15 ns | -0.13 / -0.08 ns | sign-off `slack` |
| Recovery, func, ss_100C_1v60 | no negative slack | -1.97 ns, 6 endpoints | -0.86 ns, 6 endpoints | sign-off `slack` |
| Hold and removal, shift, ss | no negative slack | hold -0.69 ns (6 endpoints), removal passes | hold -0.81 ns (29), removal passes | sign-off `slack` |
| Core clock insertion, skew, ss_100C_1v60 | 3.5 ns, 0.6 ns | 6.17, 2.37 ns; 3.94, 0.84 ns placed | 5.39, 1.36 ns; 3.86, 1.00 ns placed | own check |
| Clock-tree slew, ss_100C_1v60 | 0.24 ns | 2,367 of 15,713 pins over, worst 2.52 ns | 2,353 of 15,415 pins over, worst 2.77 ns | own check |
| Standard-cell idle power | 15% of full load | 41.5% (14.41 of 34.71 mW) | 41.9% (13.96 of 33.33 mW) | own check |
| Static IR drop | 3% per rail | 1.34% (24.0 mV) | 1.59% (28.6 mV) | sign-off `ir` |
| Scan flush, 8 chains | every chain | pass | pass | own check |
| Synthesized cells | about 37,000 planned | 46,105 at `DECODE_WIDTH` 1 | same netlist | run 028 |

Clock figures marked placed use the placement's parasitics; sign-off's and
the own checks' other figures use sign-off's extraction. The SRAMs have
typical-only views, so every figure that involves them is an estimate.

## What is closed and what is open

Closed:

- the specification with the second floorplan's wire budgets, interface,
  integration notes, verification plan and design review table, with the
  review findings DR-13 to DR-17 (`doc/`);
- the reference model and the twelve bench cases it generates;
- the RTL at full size with its eight SRAMs, with no register behind two
  clock gates (run 028), frozen at 972df87;
- the testbench: all twelve runs pass on the RTL, with mutants (both bars met,
  survivors explained in `doc/verification.rst`) and coverage (99.44% of
  lines and 98.43% of branches);
- the SDCs for `func` and `shift`, with the clock-path slew limit of 0.24 ns,
  and the flow's own SDC, which leaves `scan_en` and `scan_mode` free so that
  the repair buffers them;
- the outline from the scan-replaced netlist (42.0% and 47.0%), the second
  floorplan with routing-only channels, driver rows and capture rows, the
  drawn clock trunk with plane-gate clones, four geometric leaf levels with a
  clone of each inferred gate per register group, and the balance of
  `clk_apb` and `clk_pix` to the core clock;
- a buffer in front of every port, and removal in scan shift, which the
  tree stage's own repair under the `shift` constraints closes (run 035);
- stages that are redone only when their inputs' content changes
  (`make -n flow-final` says which); the hand-off views, pin order and pin
  check (`make handoff`, `make pin-check`).

Open, each with its figure in `signoff/pending`:

- **Routing.** The eight SRAMs cover two thirds of the core and block met1 to
  met4, so the logic's wires must fit in the band, and every net between the
  west part of the band and the logic north and east of the CLUTs crosses the
  CLUT column's west edge, in the strip or the channel under the CLUTs: 554
  nets in the base and 576 in revision B against about 680 tracks, before
  the cells' own wiring there. About 160 of them come from plane 0's pixel
  buffer, which the placer spreads into the strip (run 034's tree); a
  placement region to keep it west stops the placer (GPL-0301). The route
  with overflow leaves 19,615 router violations in the base and 33,985 in
  revision B (run 035), and the DRC, LVS, antenna, timing and electrical
  misses follow from it.
- **Cell density.** After the tree and repair the band holds 71.1% (base) and
  75.1% (revision B) of its free area in cells on average, over the caps of
  62% and 66%, because the CLUT channel and the halos are not placement area,
  and run 033's gate clones add about 17,000 um2.
- **Clock tree.** 3.94 and 0.84 ns (base) and 3.86 and 1.00 ns (revision B)
  of insertion and skew placed, 6.17 and 2.37 ns and 5.39 and 1.36 ns with
  extraction (run 035), against 3.5 and 0.6 ns; best placed 3.81 and 0.80 ns
  (revision B, run 033, before its leaf buffers were sized). The trunk takes
  about 1.6 ns to its half buffers and the four leaf levels about 2.2 ns; the
  extracted figures carry the detoured routes. About one in seven clock-tree
  pins is over the 0.24 ns slew limit on those routes; the SRAM clock pins
  are not.
- **Idle power.** 41.5% (base) and 41.9% (revision B) of full load (run
  035; 22.0% on the first floorplan, run 027). The clock group takes about
  11.7 of the 14.4 idle milliwatts: every inferred gate hangs on the ungated
  tree (DR-16), so that tree, about 13.8 pF switched at 80 MHz, and the
  clock pins of its roughly 900 gate clones (about 2.1 mW) run in idle.
- **Reset pins.** `rst_pix_n`'s buffer stands beside the pixel domain's reset
  synchronizers in the west part of the band, 1,689 um from its pin on the
  east edge, so the hand-off model gives that pin 0.7 to 1.0 pF and the
  recovery check from it fails on the detoured route (-1.97 ns in the base).
- **Cell count.** 46,105 synthesized cells against a plan of about 37,000,
  within sign-off's size limit.

On both revisions, sign-off passes for the bench, coverage, mutants,
gatesim, size, equivalence, `rtl`, structure, crossings, placement, macros,
grid, power, IR drop, corners, parasitics, SDC, constraints, exceptions and
goals (run 035), and the scan flush passes through all eight chains.
Sign-off with `--release` gives SIGNOFF FAIL on both revisions (run 035), so
release 1.0 is not declared (`doc/release.rst`). The fabric's read latency of
96 core cycles to the first beat at the 400-beat grant is the block's stated
tolerance, which the integration notes give as a requirement on the SoC, with
the bench's `workload` run at it.

## RTL freeze

The RTL is frozen at commit 972df87 (run 028), which moved every bank with
its own clock gate, the SRAM clock pins and the capture registers to the
ungated core clock. Since then an RTL change needs a reason from a report, a
review or a failing test, and CI runs the coverage check.

## Using it

Tools that the project needs, all on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS from it signs the design
off), OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout, Verilator,
Icarus Verilog, Python 3, ImageMagick for the picture, `bc` and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the model's self-check, the reset X-check, the bench with mutants, coverage, the flow through global placement of both revisions with scan, `signoff --early` and the floorplan check with its bad case |
| `make model` | regenerates the bench cases in `tests/cases/` from `model/` |
| `make bench` | `signoff run signoff/misty_dc.toml --only lock,design,bench` |
| `make flow-cts REVISION=b` | synthesis through the clock tree (`REVISION=base` for the base) |
| `make flow-final REVISION=b` | on through routing, fill and GDS; stops at global routing while overflow remains |
| `make flow-final REVISION=b ROUTE_WITH_OVERFLOW=1` | the same with the overflow left in the route, for sign-off's figures and the hand-off |
| `make -n flow-final`, `make flow-status` | which stages would be redone, and why |
| `make flow-estimate ESTIMATE_STAGE=4_cts` | global-route overflow by region and the nets that cross a macro |
| `make density`, `make flow-clock`, `make clock-slew` | the band density, clock insertion and skew, and clock-tree slew checks |
| `make handoff REVISION=b` | the hand-off views of one revision in `build/handoff/`, from its final database and sign-off's parasitics |
| `make pin-check` | north and west pins kept between revisions, east pins in order |
| `make signoff` | both revisions to GDS, the whole sign-off with its record, the hand-off views and the own checks |
| `make xcheck`, `make idle-power` | the reset X-check and the idle-power figure |

The base runs at eight threads and revision B at four; the results repeat at
those counts. Revision B has its own configuration:
`signoff run signoff/misty_dc_b.toml`.

The documents are in `doc/`. `runs/` records each run that decided
something, and `runs/runs.csv` lists them.
