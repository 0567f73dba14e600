# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with 46,105 synthesized cells
and eight SRAMs, in a base outline and in revision B, which is 84.64 um
narrower on the east side.

**The design is not signed off.** The second floorplan (runs 029 to 031)
takes both revisions through placement and the drawn clock tree, but global
routing still ends with overflow (22,291 in the base, 23,351 in revision B),
so the committed flow stops there. To get sign-off's figures and the hand-off
views, `ROUTE_WITH_OVERFLOW=1` lets the route go on to GDS with the overflow
left in it; the whole sign-off of those layouts (run 031) gives SIGNOFF OPEN
on both revisions, 22 checks passed on each, with the routing, DRC, LVS,
antenna, timing, clock and electrical misses that an unfinished route
brings. Every miss stands in `signoff/pending` with its figure.

![Base revision of run 031 after detailed routing](doc/images/layout_base.png)

The base revision of run 031 after three passes of detailed routing with the
global route's overflow left in it, drawn by `make picture`: plane 0's line
buffers in the north row, mirrored so that their read ports face the band,
with the AXI channel between the first two; plane 1's in the south row; the
two CLUTs on the band's south edge with the capture rows under them; the
routing channels without rows; and the logic in the band. The wires drawn
over the macros are the nets that the router could not fit into the band.
Revision B's layout of run 031 is in `doc/images/layout_b.png`.

## Targets

| Target | Limit | Base | Revision B | Source |
|---|---|---|---|---|
| Lost pixels at full load | 0 | 0 | 0 | sign-off `bench`, run 031 |
| Starting utilization | 42% base, 47% B | 41.86% | 46.97% | floorplan check, run 030 |
| Die area | 3,316,000 and 3,190,000 um2 | 3,302,780 um2 | 3,179,612 um2 | sign-off `goals`, run 031 |
| Global-route overflow | none | 22,291 | 23,351 | flow, run 031 |
| Band density after tree and repair | 62% base, 66% B | 67.1% | 70.9% | `make density`, run 030 |
| Router violations, shorts | none | 35,002, 13,457 | 33,738, 14,694 | sign-off `routing`, run 031 |
| DRC violations | none | 32,311 | 32,463 | sign-off `drc`, run 031 |
| Setup, func, ss_100C_1v60 | no negative slack | -5.95 ns, 928 endpoints | -2.70 ns, 861 endpoints | sign-off `slack`, run 031 |
| Hold, func, ss / ff | no negative slack | -5.08 / -1.69 ns | -4.67 / -1.50 ns | sign-off `slack`, run 031 |
| Core clock insertion, skew, ss_100C_1v60 | 3.5 ns, 0.6 ns | 12.28, 8.70 ns (5.46, 2.53 ns placed, run 030) | 11.71, 8.19 ns (5.17, 2.35 ns placed) | own check, run 031 |
| Clock-tree slew, ss_100C_1v60 | 0.24 ns | 6,543 of 12,931 pins over, worst 8.41 ns | 6,707 of 12,927 over, worst 7.61 ns | own check, run 031 |
| Standard-cell idle power | 15% of full load | 31.6% (8.97 of 28.40 mW) | 32.3% (8.98 of 27.77 mW) | own check, run 031 |
| Static IR drop | 3% per rail | 1.24% (22.3 mV) | 1.48% (26.7 mV) | sign-off `ir`, run 031 |
| Synthesized cells | about 37,000 planned | 46,105 at `DECODE_WIDTH` 1 | same netlist | run 028 |

Run 030's figures come from the flow at commit 07e29d7, run 031's layouts from
the flow at commit 840dbf2 (base at eight threads, revision B at four), the
base's sign-off from commit 17fbd0d and revision B's from commit 68ebeb2 (runs
030 and 031 in `runs/`, sign-off's figures in `runs/signoff.csv`). Clock figures
marked placed use the placement's parasitics; sign-off's and the own checks'
other figures use sign-off's extraction. The SRAMs have typical-only views,
so every figure that involves them is an estimate.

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
  drawn clock trunk with plane-gate clones and the project's leaf levels;
- stages that are redone only when their inputs' content changes
  (`make -n flow-final` says which); the hand-off views, pin order and pin
  check (`make handoff`, `make pin-check`).

Open, each with its figure in `signoff/pending`:

- **Routing.** The eight SRAMs cover two thirds of the core and block met1 to
  met4, so the logic's wires must fit in the band. The second floorplan took
  revision B's global-route overflow from 82,939 to 16,070 on run 026's
  netlist (run 029) and to 23,351 on the current one (run 031), but the
  band's vertical tracks stay nearly full, and about 250 nets of the band
  detour over the CLUTs and rows. The route with overflow left 35,002 router
  violations and 13,457 shorts in the base, and the DRC, LVS, antenna,
  timing and electrical misses follow from it.
- **Cell density.** After the tree and repair the band holds 67.1% (base) and
  70.9% (revision B) of its free area in cells on average, over the caps of
  62% and 66%, because the CLUT channel and the halos are not placement area.
- **Clock tree.** 5.17 ns of insertion and 2.35 ns of skew on placed
  revision B, and 12.28 and 8.70 ns with extraction on run 031's base route,
  against 3.5 and 0.6 ns, after the stock tree (run 027) and the drawn trunk
  with three leaf designs (runs 029 to 031). The latest sinks are return-buffer
  words behind one inferred gate, whose 64 registers the placer spreads over
  up to 1,300 um, so on the detoured route their gate drives 1.7 pF and hold
  misses by 5.08 ns at the slow corner. Half the clock-tree pins are over the
  0.24 ns slew limit there; the SRAM clock pins, each on a leaf of its own,
  are not.
- **Idle power.** 31.6% (base) and 32.3% (revision B) of full load on run
  031 (22.0% on the first floorplan). The ungated part of the tree now reaches the 200 inferred gates
  of the banks that run 028 moved to the ungated clock, the capture registers
  and the SRAM clock pins across the band, and takes 5.7 of the 8.97 mW.
- **Cell count.** 46,105 synthesized cells against a plan of about 37,000,
  within sign-off's size limit.

On both revisions of run 031, sign-off passes for the bench, coverage,
mutants, gatesim, size, equivalence, `rtl`, structure, crossings, placement,
macros, grid, power, IR drop, corners, parasitics, SDC, constraints,
exceptions and goals, and the scan flush passes through all eight chains.
Sign-off with `--release` on the base gives SIGNOFF FAIL (23 passed), so
release 1.0 is not declared (`doc/release.rst`). The fabric's read latency of 96 core cycles to the first beat at the
400-beat grant is the block's stated tolerance, which the integration notes
give as a requirement on the SoC, with the bench's `workload` run at it.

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
