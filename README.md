# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with 46,105 synthesized cells
and eight SRAMs, in a base outline and in revision B, which is 84.64 um
narrower on the east side.

**The design is not signed off.** The second floorplan (runs 029 to 034)
takes both revisions through placement and the drawn clock tree, but global
routing still ends with overflow (16,993 in the base, run 034; 18,662 in
revision B, run 033), so the committed flow stops there. To get sign-off's
figures and the hand-off views, `ROUTE_WITH_OVERFLOW=1` lets the route go on
to GDS with the overflow left in it; the whole sign-off of those layouts gives
SIGNOFF OPEN on both revisions, 22 checks passed on each, with the routing,
DRC, LVS, antenna, timing, clock and electrical misses that an unfinished
route brings. Every miss stands in `signoff/pending` with its figure.

Runs 033 and 034 replaced the core clock's leaves with four geometric levels
and a clone of each inferred gate for each group of its registers, and
balanced `clk_apb` and `clk_pix` to the core clock for scan shift. Against
run 031, hold at the slow corner went from -5.08 ns to -0.29 ns (base, 3
endpoints left) and from -4.67 ns to -0.20 ns (revision B, 4 left), the core
clock's port registers now meet sign-off's skew limit but for one register of
the base by 1 ps, and the own clock check with extraction went from 12.28 and
8.70 ns to 6.08 and 2.10 ns (base, run 033) and from 11.71 and 8.19 ns to
4.75 and 0.95 ns (revision B). The price is idle power: the ungated tree now
reaches about 850 gate clones, and idle power rose from about 32% to 42 to 45%
of full load.

![Base revision of run 034 after detailed routing](doc/images/layout_base.png)

The base revision of run 034 after three passes of detailed routing with the
global route's overflow left in it, drawn by `make picture`: plane 0's line
buffers in the north row, mirrored so that their read ports face the band,
with the AXI channel between the first two; plane 1's in the south row; the
two CLUTs on the band's south edge with the capture rows under them; the
routing channels without rows; and the logic in the band. The wires drawn
over the macros are the nets that the router could not fit into the band.
Revision B's layout of run 033 is in `doc/images/layout_b.png`.

## Targets

| Target | Limit | Base | Revision B | Source |
|---|---|---|---|---|
| Lost pixels at full load | 0 | 0 | 0 | sign-off `bench`, runs 034 and 033 |
| Starting utilization | 42% base, 47% B | 41.86% | 46.97% | floorplan check, run 030 |
| Die area | 3,316,000 and 3,190,000 um2 | 3,302,780 um2 | 3,179,612 um2 | sign-off `goals`, runs 034 and 033 |
| Global-route overflow | none | 16,993 (run 034) | 18,662 (run 033) | flow |
| Band density after tree and repair | 62% base, 66% B | 71.0% (run 034) | 75.7% (run 033) | `make density` |
| Router violations | none | 19,865 (run 034) | 35,033 (run 033) | sign-off `routing` |
| DRC violations | none | 26,749 (run 034) | 30,013 (run 033) | sign-off `drc` |
| Setup, func, ss_100C_1v60 | no negative slack | -2.99 ns, 724 endpoints (run 034) | -6.18 ns, 180 endpoints (run 033) | sign-off `slack` |
| Hold, func, ss / ff | no negative slack | -0.29 / -0.16 ns (run 034) | -0.20 / -0.10 ns (run 033) | sign-off `slack` |
| Hold and removal, shift, ss | no negative slack | -1.71 ns (10 endpoints), -0.92 ns (64) (run 034) | -1.97 ns (232), -2.42 ns (43) (run 033) | sign-off `slack` |
| Core clock insertion, skew, ss_100C_1v60 | 3.5 ns, 0.6 ns | 6.43, 2.54 ns (run 034); 6.08, 2.10 ns (run 033); 3.94, 0.84 ns placed (run 034) | 4.75, 0.95 ns (run 033); 3.81, 0.80 ns placed | own check |
| Clock-tree slew, ss_100C_1v60 | 0.24 ns | 2,402 of 15,713 pins over, worst 2.85 ns (run 034) | 2,216 of 15,403 pins over, worst 3.07 ns (run 033) | own check |
| Standard-cell idle power | 15% of full load | 41.7% (14.51 of 34.77 mW, run 034) | 44.6% (16.55 of 37.06 mW, run 033) | own check |
| Static IR drop | 3% per rail | 1.34% (24.1 mV, run 034) | 1.65% (29.7 mV, run 033) | sign-off `ir` |
| Synthesized cells | about 37,000 planned | 46,105 at `DECODE_WIDTH` 1 | same netlist | run 028 |

Run 033's layouts come from the flow at commit e47590c (base at eight
threads, revision B at four) from run 030's placements, run 034's base from
the flow at commit e63e499 (eight threads). Revision B has not been rebuilt
with run 034's flow, so the committed flow would redo its tree and route
(`make -n flow-final REVISION=b` says so). The sign-off of run 033's base ran
at commit a23e112, of revision B at e63e499, and of run 034's base at
e77bf78; the sign-off configuration is the same in all three (runs 033 and 034
in `runs/`, sign-off's figures in `runs/signoff.csv`). Clock figures marked
placed use the placement's parasitics; sign-off's and the own checks' other
figures use sign-off's extraction. The SRAMs have typical-only views, so every
figure that involves them is an estimate.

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
- stages that are redone only when their inputs' content changes
  (`make -n flow-final` says which); the hand-off views, pin order and pin
  check (`make handoff`, `make pin-check`).

Open, each with its figure in `signoff/pending`:

- **Routing.** The eight SRAMs cover two thirds of the core and block met1 to
  met4, so the logic's wires must fit in the band. The second floorplan took
  revision B's global-route overflow from 82,939 to 16,070 on run 026's
  netlist (run 029), and run 033's clock tree took the current netlist's from
  23,351 to 18,662 (revision B) and the base's to 16,993 (run 034), but the
  band's tracks stay short and about 240 nets of the band detour over the
  CLUTs and rows. The route with overflow left 19,865 router violations in
  the base (run 034) and 35,033 in revision B (run 033), and the DRC, LVS,
  antenna, timing and electrical misses follow from it.
- **Cell density.** After the tree and repair the band holds 71.0% (base, run
  034) and 75.7% (revision B, run 033) of its free area in cells on average, over the
  caps of 62% and 66%, because the CLUT channel and the halos are not
  placement area, and run 033's gate clones add about 17,000 um2.
- **Clock tree.** 3.81 ns of insertion and 0.80 ns of skew on placed
  revision B (run 033), and 4.75 and 0.95 ns (revision B, run 033) and 6.43
  and 2.54 ns (base, run 034) with extraction, against 3.5 and 0.6 ns. The
  trunk takes about 1.6 ns to its half buffers and the four leaf levels about
  2.2 ns; the extracted figures carry the detoured routes. About one in seven
  clock-tree pins is over the 0.24 ns slew limit on those routes; the SRAM
  clock pins are not.
- **Idle power.** 41.7% (base, run 034) and 44.6% (revision B, run 033) of
  full load (22.0% on the first floorplan, run 027; 31.6% and 32.3% in run
  031). Since run 033 the ungated part of the tree reaches about 850 gate
  clones across the band, and their clock pins and the buffers that feed them
  toggle in idle.
- **Scan input buffers.** Sign-off finds 7 (base) and 6 (revision B) of the
  `scan_in` ports meeting their chain's first flip-flop with no buffer,
  because the chains are stitched after the port buffers are placed; this
  has been so since run 031.
- **Cell count.** 46,105 synthesized cells against a plan of about 37,000,
  within sign-off's size limit.

On both revisions, sign-off passes for the bench, coverage, mutants,
gatesim, size, equivalence, `rtl`, structure, crossings, placement, macros,
grid, power, IR drop, corners, parasitics, SDC, constraints, exceptions and
goals (runs 033 and 034), and the scan flush passes through all eight chains.
Sign-off with `--release` on run 034's base gives SIGNOFF FAIL (23 passed), so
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
