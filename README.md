# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with 45,923 synthesized cells
and eight SRAMs, in a base outline and in revision B, which is about 76 um
narrower on the east side.

**The design is not signed off.** The committed flow takes both revisions
from RTL to GDS, and the whole sign-off has run on both in both modes
(run 027), with SIGNOFF OPEN. The layout does not route clean, so
sign-off's routing, DRC, LVS, antenna, timing and electrical checks fail,
and every miss stands in `signoff/pending` with its figure. The main cause is the routing supply: the eight SRAMs cover two thirds of
the core and block met1 to met4, and the logic's wires need nearly all the
tracks of the remaining third. The open items below give the figures.

![Base revision after detailed routing](doc/images/layout_base.png)

The base revision after detailed routing (run 027), drawn by `make picture`
with its signal and clock routing: plane 0's line buffers in the north row
with the AXI channel between the first two, plane 1's in the south row, the
two CLUTs in the band and the logic around them. The dense routing in the
band, in the channels and at the row gaps is where the route is short of
tracks. Revision B's layout is in `doc/images/layout_b.png`.

## Targets

Figures are from run 027: the committed flow at commit 8026c47 and the
whole sign-off at commit 7f4a359 (the base's second run, which gave SIGNOFF
OPEN, at commit 8b2d20f), recorded in `runs/` and `runs/signoff.csv`.

| Target | Limit | Base | Revision B | Source |
|---|---|---|---|---|
| Lost pixels at full load | 0 | 0 | 0 | sign-off `bench` |
| Setup, func, ss_100C_1v60 | no negative slack | -5.71 ns, 664 endpoints | -3.42 ns, 321 endpoints | sign-off `slack` |
| Hold, func, ff_n40C_1v95 | no negative slack | -0.76 ns, 77 endpoints | -0.31 ns, 31 endpoints | sign-off `slack` |
| Hold and removal, shift, ss_100C_1v60 | no negative slack | -8.0 and -8.9 ns | -6.8 and -7.3 ns | sign-off `slack` |
| Core clock insertion delay, ss_100C_1v60 | 3.5 ns at most | 11.50 ns | 11.14 ns | own check |
| Core clock skew, ss_100C_1v60 | 0.6 ns at most | 4.78 ns | 5.41 ns | own check |
| Standard-cell idle power | 15% of full load at most | 22.0% (7.90 of 35.98 mW) | not measured | own check |
| Static IR drop | 3% per rail | 1.63% (29.3 mV) | 2.52% (45.3 mV) | sign-off `ir` |
| Starting utilization | 42% base, 47% B | 41.85% | 46.99% | floorplan check, CI at commit e0de126 |
| Global-route overflow | none | 100,565 | 82,939 | flow |
| Routing shorts | none | 63,522 | 56,932 | sign-off `routing` |
| DRC violations | none | 88,601 | 79,989 | sign-off `drc` |
| Synthesized cells | about 37,000 planned | 45,923 at `DECODE_WIDTH` 1 | same netlist | run 026 |

Sign-off's timing and power figures, and the own checks', use sign-off's
extraction of the unfinished routes. The SRAMs have typical-only views, so
every figure that involves them is an estimate. Revision B's idle power was
not measured, because `make signoff` measures the base only.

## What is closed and what is open

Closed:

- the specification, interface, integration notes, verification plan and
  design review table (`doc/`);
- the reference model and the twelve bench cases it generates;
- the RTL of every unit at full size with its eight SRAMs, frozen (below);
- the testbench: all twelve runs pass on the RTL, with mutants (both bars
  met, four survivors explained in `doc/verification.rst`) and coverage
  (99.4% of lines and 98.2% of branches);
- synthesis that sign-off's `rtl` check accepts (run 026);
- the SDC for `func` and `shift`;
- scan replacement, stitching by place and ordering by clock arrival (eight
  chains, lockup latches between domains) with the scan flush test;
- the flow from RTL to GDS for both revisions, with the floorplan check,
  the clock insertion check, the reset X-check and the idle-power script,
  all run by `make signoff`.

Open, each with its figure in `signoff/pending`:

- **Routing.** The eight SRAMs cover two thirds of the core and block met1
  to met4 there, so the logic's wires must fit in the other third. Global
  route used 86% of the derated tracks and ended with 100,565 overflow, most
  of it over the macros and across the rows, and three passes of detailed
  routing left 54,197 violations and 63,522 shorts. The DRC, LVS, antenna,
  setup and electrical misses of run 027 follow from the unfinished route.
  Flip-flops are about half of the cell area, most of them in the return
  buffers, output FIFO and CLUT write queues, whose wide buses are much of
  the wire. Seven cells beside the AXI channel are also too far from a tap. A
  next pass needs a floorplan that gives the logic more tracks, or less
  storage in flip-flops, which are the block owner's decisions.
- **Clock tree.** 11.50 ns of insertion and 4.78 ns of skew with extracted
  parasitics, against 3.5 and 0.6 ns, after three attempts (run 005, 006 and
  023). A register behind a plane gate and a word gate sits under three
  trees of 0.4 to 0.8 ns a level at the slow corner. Sign-off also finds the
  port registers 1.9 ns from their mean arrival and clock-pin slews over
  150 ps at typical.
- **Idle power.** 22.0% of full load, against 15%. The tree builder's
  balancing delay buffers sit ahead of the plane gates and toggle in idle
  (5.2 of the 7.90 mW).
- **Scan enable.** The repair leaves `scan_en` unbuffered, because the SDC
  holds it by case analysis, so its net has 52.6 ns of slew, and the
  `scan_in` ports have no input buffer.
- **Hand-off target.** `make handoff` depends on the whole flow, and in
  run 027 it remade revision B's flow up to the tree before it was stopped,
  for a reason that was not found. The views were written from the final
  database by the hand-off script directly.
- **Cell count.** 45,923 synthesized cells against a plan of about 37,000,
  within sign-off's size limit.
- **Fabric latency.** The specification assumes a first read beat within 96
  core cycles; the block owner has not confirmed it.

On both revisions, sign-off passes in both modes for the bench, coverage,
mutants, gatesim on both netlists, size, equivalence, `rtl`, structure,
crossings, macros, grid, power, IR drop, corners, parasitics, SDC,
constraints and exceptions. The
scan flush passes on both final netlists (8 chains of 1,355 to 1,356
flip-flops), and the reset X-check passes. The hand-off views of both
revisions (`make handoff`, listed in the integration notes) are written from
these unfinished routes.

## RTL freeze

The RTL is frozen at commit 656b1d5 (the last change to `rtl/`). Since then
an RTL change needs a reason from a report, a review or a failing test, and
CI runs the coverage check. The runs of this pass found none: the failing
`rtl` check of run 022 came from synthesis, not from the RTL (run 026).

## Using it

Tools that the project needs, all on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS from it signs the design
off), OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout, Verilator,
Icarus Verilog, Python 3, ImageMagick for the picture, `bc` and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the model's self-check, the reset X-check, the bench with mutants, coverage, the flow through global placement of both revisions with scan, `signoff --early` and the floorplan check |
| `make model` | regenerates the bench cases in `tests/cases/` from `model/` |
| `make bench` | `signoff run signoff/misty_dc.toml --only lock,design,bench` |
| `make flow-place REVISION=b` | synthesis through detailed placement (`REVISION=base` for the base) |
| `make flow-final REVISION=b` | on through the clock tree, routing, fill and GDS |
| `make handoff REVISION=b` | the hand-off views of one revision in `build/handoff/` |
| `make signoff` | both revisions to GDS, hand-off views, the whole sign-off with its record, and the own checks |
| `make xcheck`, `make idle-power` | the reset X-check and the idle-power figure |

The base runs at eight threads and revision B at four; the results repeat
at those counts. Revision B is signed off with the same configuration:
`signoff run signoff/misty_dc_b.toml`.

The documents are in `doc/`. `runs/` records each run that decided
something, and `runs/runs.csv` lists them.
