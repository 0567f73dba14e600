# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with 46,105 synthesized cells
and eight SRAMs, in a base outline and in revision B, which is 84.64 um
narrower on the east side.

![Base revision of run 048 after detailed routing](doc/images/layout_base.png)

The base revision of run 048 after three passes of detailed routing with the
global route's overflow left in it, drawn by `make picture`: plane 0's line
buffers in the north row, mirrored so that their read ports face the band,
with the AXI channel between the first two; plane 1's in the south row; the
two CLUTs on the band's south edge with the capture rows under them; the
routing channels without rows; and the logic in the band. The wires drawn
over the macros are the nets that the router could not fit into the band.
Revision B's layout of run 048 is in `doc/images/layout_b.png`.

**The design is not signed off.** The second floorplan (runs 029 to 048)
takes both revisions through placement and the drawn clock tree, but global
routing still ends with overflow (5,541 in the base and 5,656 in revision B,
run 048), so the committed flow stops there. To get sign-off's figures and
the hand-off views, `ROUTE_WITH_OVERFLOW=1` lets the route go on to GDS with
the overflow left in it; the whole sign-off of those layouts gives SIGNOFF
OPEN on both revisions, 22 checks passed on each, with the routing, DRC, LVS,
antenna, timing, clock and electrical misses that an unfinished route brings.
Every miss stands in `signoff/pending` with its figure.

The cut that binds is the CLUT column's west edge: after the tree, about 510
nets (base) and 504 (revision B) join band cells on its two sides (`make
door-cut`, run 037), against about 680 horizontal tracks in the strip above
the CLUTs and the channel under them, so the router sends nets round over the
macros, where most of the overflow lies (specification, Wire budgets): in run
048, 131 (base) and 141 (revision B) signal nets have global-route guides
inside a macro, and the tiles over the CLUTs and the north row hold 69% and
66% of the overflow that the router's congestion report lists. Of the nets across the edge about 430 are the
placer's cut through the logic; the boundary between the units on the two
sides would cut about three times as many (counted on run 035's placement of
revision B in run 037, not tried). The largest groups lie inside single
units: plane 0's pixel buffer, which the placer spreads into the strip (94
nets in the base, 76 in revision B), and the line buffers' and CLUTs' own
logic, whose SRAMs stand on both sides. Keeping the strip above CLUT 0 free
during global placement kept the pixel buffer west, but the denser west band
then overflowed more (run 040). A netlist with 35% fewer cells, mapped with
ABC's other script, got a smaller outline at the same starting utilization
and the same wire length, and overflowed more (run 041).

Run 048 is the current build: `make signoff ROUTE_WITH_OVERFLOW=1` at commit
67dece4 in the project's build folder, which holds its databases and
hand-off views (`runs/048_power_grid_signoff.rst`). Against run 042 it has the
north row placed by its read edges on the global-routing grid (runs 043 and
044), a power grid with fewer, wider straps (met4 3.2 um wide at a pitch of
108.56 um, met5 3.2 um wide at 54.4 um in VSS/VDD pairs; runs 044 to 047),
and the north pins clear of the straps and of the clock hole (runs 044 and
046). The first grid, a 1.6 um strap every 13.6 um on both layers, left half
the drop limit unused while its straps and the via stacks under its met4
straps took tracks that the band lacks. Global-route overflow fell from 8,887
to 5,541 (base) and from 8,653 to 5,656 (revision B), the detailed router's
own count after three passes from 84,108 to 30,756 and from 77,125 to 36,868,
sign-off's router violations from 18,779 to 14,905 and from 18,988 to 15,822,
and DRC violations from 20,071 to 7,388 and from 17,618 to 7,560. The static
drop on the worse rail rose from 1.33% to 1.69% and from 1.58% to 2.00%,
within the 3% limit.
Setup at the slow corner got worse on the detours that remain (-3.26 to
-4.82 ns in the base, -2.90 to -3.34 ns in revision B), new removal misses
appeared at the pixel domain's reset synchronizer, and shift hold in
revision B went from -0.74 to -0.89 ns. Runs 044 to 047 were stopped before
sign-off, each for a cause found while it ran: a larger gain from a trial
(runs 044 and 045), pins beside the clock hole's own straps (the floorplan
check, run 046), and the clock hole's VSS rails floating (CI's grid check,
run 047). CI (`bash .ci/run` in a fresh clone with an empty HOME) passed at
67dece4, the flow of run 048, and again at 1269561; the commits after it
change records and documents only.

Run 042 (commit 1d56095) stopped the global router at its tenth extra
iteration, which left the least overflow; on run 047's database twenty gave
29,207 against 5,872. Run 039 ran `make signoff ROUTE_WITH_OVERFLOW=1` from a
clean checkout of commit d05a093, with an empty build folder: in 2 h 44 min it
rebuilt both revisions from synthesis to GDS, signed them off, wrote the
hand-off views and ran the own checks, and gave back run 037's layouts and
figures exactly (`runs/039_clean_checkout_signoff.rst`). Run 048 was built in
the project's build folder over run 042's synthesis, not from a clean
checkout. Release 1.0 is built from commit 4c95ebf, from the databases of run
037, and is not signed off: sign-off with `--release` gives SIGNOFF FAIL on
both revisions (`doc/release.rst`).

Run 038 added an ECO round on the routed database (`make flow-eco ECO=1`):
it repairs slew, capacitance, setup and hold against sign-off's own
extraction and routes the block again. On run 037's unfinished routes it cut
the total negative setup slack, but global routing ended with more overflow,
the router's violations rose and a repair buffer made for the old route left
`rst_pix_n`'s recovery at -18.2 ns in the base. The round is therefore
opt-in, and sign-off and the hand-off read the final databases.

## Targets

Every figure is from run 048, unless the row names another run:
`make signoff ROUTE_WITH_OVERFLOW=1` at commit 67dece4 (base at eight
threads, revision B at four), with the whole sign-off of each revision and
the own checks (`runs/048_power_grid_signoff.rst`, sign-off's figures in
`runs/signoff.csv`). The hand-off views in `build/handoff` are run 048's.

| Target | Limit | Base | Revision B | Source |
|---|---|---|---|---|
| Lost pixels at full load | 0 | 0 | 0 | sign-off `bench` |
| Starting utilization | 42% base, 47% B | 41.86% | 46.97% | floorplan check |
| Die area | 3,316,000 and 3,190,000 um2 | 3,302,780 um2 | 3,179,612 um2 | sign-off `goals` |
| Global-route overflow | none | 5,541 | 5,656 | flow |
| Band density after tree and repair | 62% base, 66% B | 70.7% | 75.3% | `make density` |
| Router violations | none | 14,905 | 15,822 | sign-off `routing` |
| DRC violations | none | 7,388 | 7,560 | sign-off `drc` |
| Setup, func, ss_100C_1v60 | no negative slack | -4.82 ns, 413 endpoints | -3.34 ns, 171 endpoints | sign-off `slack` |
| Hold, func, ss / ff | no negative slack | -0.20 / -0.14 ns | -0.17 / -0.11 ns | sign-off `slack` |
| Recovery and removal, func | no negative slack | recovery passes; removal -0.19 ns at ss (3 endpoints) | recovery passes; removal -0.13 ns at tt (13), passes at ss | sign-off `slack` |
| Hold and removal, shift | no negative slack | hold -0.20 ns at ss (6 endpoints), -0.27 ns at tt (17); removal -0.12 ns at tt (5) | hold -0.89 ns at ss (22); removal -0.27 ns at ss (13) | sign-off `slack` |
| Core clock insertion, skew, ss_100C_1v60 | 3.5 ns, 0.6 ns | 5.53, 1.53 ns; 3.84, 0.82 ns placed | 5.54, 1.59 ns; 3.88, 0.89 ns placed | own check |
| Clock-tree slew, ss_100C_1v60 | 0.24 ns | 2,793 of 15,387 pins over, worst 2.63 ns | 2,495 of 15,545 pins over, worst 3.37 ns | own check |
| Standard-cell idle power | 15% of full load | 40.1% (13.15 of 32.80 mW) | 42.9% (14.33 of 33.42 mW) | own check |
| Static IR drop | 3% per rail | 1.69% (30.4 mV) | 2.00% (35.9 mV) | sign-off `ir` |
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
  clone of each inferred gate per register group, every level cut at the CLUT
  column's west edge (run 037), and the balance of `clk_apb` and `clk_pix`
  to the core clock;
- a buffer in front of every port, and removal in scan shift, which the
  tree stage's own repair under the `shift` constraints closes (run 035);
- stages that are redone only when their inputs' content changes
  (`make -n flow-final` says which); the hand-off views, pin order and pin
  check (`make handoff`, `make pin-check`);
- `make signoff ROUTE_WITH_OVERFLOW=1` from a clean checkout, which rebuilt
  both revisions side by side, signed them off, wrote the hand-off views and
  ran the own checks in 2 h 44 min, and gave back run 037's layouts and
  figures exactly (run 039; the verdicts stay SIGNOFF OPEN and the own checks
  fail where the table says);
- global routing stopped at the extra iteration whose final overflow was
  lowest, and antenna repair in five rounds (run 042);
- the north row's read edges on the global-routing grid, a power grid with
  fewer, wider straps that passes the grid check on both nets and sign-off's
  `ir` check on both revisions, and north pins clear of every met4 strap,
  which the floorplan check tests (runs 043 to 048);
- an ECO round on the routed database against sign-off's extraction
  (`make flow-eco ECO=1`, run 038), opt-in until a route without overflow
  exists, because on the unfinished routes it made the layout worse.

Open, each with its figure in `signoff/pending`:

- **Routing.** The eight SRAMs cover two thirds of the core and block met1 to
  met4, so the logic's wires must fit in the band, and every net between the
  west part of the band and the logic north and east of the CLUTs crosses the
  CLUT column's west edge, in the strip or the channel under the CLUTs: 510
  nets in the base and 504 in revision B after the tree, against about
  680 tracks, before the cells' own wiring there. In run 048, 131 (base) and
  141 (revision B) signal nets still have global-route guides inside a macro.
  About 430 of the nets across the edge are the
  placer's cut through the logic; the boundary between the units on the two
  sides would cut about 1,370 (counted in run 037, not tried), and a region
  to keep plane 0's pixel buffer west stops the placer (GPL-0301, run 035).
  Keeping the strip above CLUT 0 free during global placement instead kept
  that unit west and cut the nets across the edge to 460 and 444, but the
  west band took 13,000 um2 more, the wires grew by 2.6% and 4.8%, and the
  overflow rose to 16,029 and 24,538 (run 040, not kept): the band's tracks,
  not the placer's cut, set the limit.
  The route with overflow leaves 14,905 router violations in the base and
  15,822 in revision B (run 048; 18,779 and 18,988 in run 042), and the DRC,
  LVS, antenna, timing and electrical misses follow from it. Without its three-pass limit, detailed
  routing of run 037's base went from 93,124 violations to 54,895 in nine
  passes, about 2% a pass by then, and was stopped (run 037).
- **Cell density.** After the tree and repair the band holds 70.7% (base) and
  75.3% (revision B) of its free area in cells on average (run 048), over the
  caps of 62% and 66%, because the CLUT channel and the halos are not
  placement area, and run 033's gate clones add about 17,000 um2 (73.0% and
  77.5% on the final layouts of run 048, with the antenna diodes).
- **Clock tree.** 3.84 and 0.82 ns (base) and 3.88 and 0.89 ns (revision B)
  of insertion and skew placed, 5.53 and 1.53 ns and 5.54 and 1.59 ns with
  extraction (run 048; run 042: 5.38 and 1.45 ns, 5.47 and 1.47 ns), against
  3.5 and 0.6 ns; best placed 3.81 and 0.80 ns (revision B, run 033, before
  its leaf buffers were sized). The trunk takes
  about 1.6 ns to its half buffers and the four leaf levels about 2.2 ns; the
  extracted figures carry the detoured routes. About one in six clock-tree
  pins is over the 0.24 ns slew limit on those routes; the SRAM clock pins
  are not.
- **Idle power.** 40.1% (base) and 42.9% (revision B) of full load (run
  048; run 042: 41.6% and 42.0%; 22.0% on the first floorplan, run 027). The clock group takes about
  11.7 of the 14.5 idle milliwatts (run 034): every inferred gate hangs on the
  ungated tree (DR-16), so that tree, about 13.8 pF switched at 80 MHz, and
  the clock pins of its roughly 800 to 900 gate clones run in idle. By cell
  type (run 039, `make idle-power`), the base's clock buffers take 9.5 mW
  in idle and its 914 gate clones 2.1 mW, against the 5.2 mW that 15%
  allows. The cells that the architecture keeps clocked in idle (the trunk,
  the ungated registers with their L2 and leaf buffers and the SRAM clock
  leaves, the `clk_apb` and `clk_pix` trees, the clocked flip-flops and the
  logic) take 6.98 mW of them, 20.2% of full load, before any gate clone
  (run 039's base, `make idle-power` lists the parts of the tree), so by
  this estimate no gate tree that keeps those sinks clocked reaches 15%.
- **Reset pins.** `rst_pix_n`'s buffer stands beside the pixel domain's reset
  synchronizers in the west part of the band, far from its pin on the east
  edge, so the hand-off model gives that pin a large input capacitance; the
  recovery check from it failed on run 039's base (-1.08 ns) and passes on
  runs 042 and 048. On run 048's detoured routes removal misses from the
  pixel domain's reset synchronizer: at the output FIFO's write-pointer
  synchronizer in the base (-0.19 ns at ss, 3 endpoints) and at
  `u_timing_gen/locked` in revision B (-0.13 ns at tt, 13), and in `shift`
  from `rst_core_n` (-0.12 and -0.27 ns).
- **Scan outputs.** A chain ends where the scan order's last arrival bin
  leaves it, often east of the CLUTs (five chains in the base, four in
  revision B), far from the `scan_out` pins on the west edge. With placement
  parasitics every `scan_out` path meets the tester's budget in `func`; on
  the detoured routes they miss by up to 1.17 ns (base, 5 outputs) and
  1.76 ns (revision B, 4; run 048).
- **Cell count.** 46,105 synthesized cells against a plan of about 37,000,
  within sign-off's size limit. The locked limits set `cells` to 74,000 as a
  ceiling at twice the plan, but sign-off takes that setting as the plan and
  allows 1.5 times it, 111,000 cells; the limit is kept as locked and listed
  in `signoff/pending` (the netlist is within 1.5 times 37,000 as well).

On both revisions, sign-off passes for the bench, coverage, mutants,
gatesim, size, equivalence, `rtl`, structure, crossings, placement, macros,
grid, power, IR drop, corners, parasitics, SDC, constraints, exceptions and
goals (run 048), and the scan flush passes through all eight chains.
Sign-off with `--release` gives SIGNOFF FAIL on both revisions (run 037, 23
checks passed on each). Release 1.0 is declared from commit 4c95ebf without
sign-off, on run 037's databases, with every miss listed
(`doc/release.rst`).
The fabric's read latency of 96 core cycles to the first beat at the
400-beat grant is the block's stated tolerance, which the integration notes give as a requirement on the SoC, with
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
| `make flow-eco REVISION=b ROUTE_WITH_OVERFLOW=1` | one ECO round on the final database against sign-off's parasitics (repair of slew, capacitance, setup and hold, then the block routed again); sign-off and the hand-off read its views only with `ECO=1` (run 038) |
| `make -n flow-final`, `make flow-status` | which stages would be redone, and why |
| `make flow-estimate ESTIMATE_STAGE=4_cts` | global-route overflow by region and the nets that cross a macro |
| `make density`, `make flow-clock`, `make clock-slew` | the band density, clock insertion and skew, and clock-tree slew checks |
| `make door-cut` | the nets that cross the CLUT column's west edge, by kind and by driving and reading unit, and each unit's cell area on the two sides (a report) |
| `make handoff REVISION=b` | the hand-off views of one revision in `build/handoff/`, from its final database and sign-off's parasitics |
| `make pin-check` | north and west pins kept between revisions, east pins in order |
| `make signoff ROUTE_WITH_OVERFLOW=1` | both revisions to GDS side by side (twelve threads), the whole sign-off of each with its record, the hand-off views and then the own checks (without the setting it stops at global routing while overflow remains; with `ECO=1` through the ECO round) |
| `make xcheck`, `make idle-power` | the reset X-check and the idle-power figure |

The base runs at eight threads and revision B at four; the results repeat at
those counts. Revision B has its own configuration:
`signoff run signoff/misty_dc_b.toml`.

The documents are in `doc/`. `runs/` records each run that decided
something, and `runs/runs.csv` lists them.
