# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with 46,105 synthesized cells
and eight SRAMs, in a base outline and in revision B, which is 84.64 um
narrower on the east side.

![Base revision of run 052 after detailed routing](doc/images/layout_base.png)

The base revision of run 052 after three passes of detailed routing with the
global route's overflow left in it, drawn by `make picture`: plane 0's line
buffers in the north row, mirrored so that their read ports face the band,
with the AXI channel between the first two; plane 1's in the south row; the
two CLUTs on the band's south edge with the capture rows under them; the
routing channels without rows; and the logic in the band. The wires drawn
over the macros are the nets that the router could not fit into the band.
Revision B's layout of run 052 is in `doc/images/layout_b.png`.

**The design is not signed off.** The second floorplan (runs 029 to 052)
takes both revisions through placement and the drawn clock tree, but global
routing still ends with overflow (1,555 in the base and 961 in revision B,
run 052), so the committed flow stops there. To get sign-off's figures and
the hand-off views, `ROUTE_WITH_OVERFLOW=1` lets the route go on to GDS with
the overflow left in it; the whole sign-off of those layouts gives SIGNOFF
OPEN on both revisions, 22 checks passed on each, with the routing, DRC, LVS,
antenna, timing, clock and electrical misses that an unfinished route brings.
Every miss stands in `signoff/pending` with its figure.

Run 052 is the current build: `make signoff ROUTE_WITH_OVERFLOW=1` at commit
0d7307d (the flow of commit 107f660) in the project's build folder, which
holds its databases and hand-off views (`runs/052_top_edge_signoff.rst`).
Against run 050 it places the north row by its top (write) edge, 0.8 um
above a multiple of 6.9 um like every other macro, as before run 044: the
1.74 um at which runs 044 to 050 left that edge gives its global-routing row
a vertical capacity of 0 or 1, and the north edge channel's vertical
overflow fell from 211 to 31 (revision B) and from 206 to 26 (base) (run
049). Global route ended with 1,555 (base) and 961 (revision B) overflow
against run 050's 1,507 and 1,212; after three passes of detailed routing
sign-off's figures are run 050's within the spread from one placement to the
next (router violations 14,134 and 14,131, DRC 5,466 and 5,507), and setup
at the slow corner is -5.31 ns (base) and -1.42 ns (revision B). CI (`bash
.ci/run` in a fresh clone with an empty HOME) passed at 107f660, the flow of
run 052.

Run 050 (commit 441ef40) made the larger step. Its one change against
run 048 is the width of the band's east column, east of the CLUTs, which had
been 210 um (revision B) since the first floorplan and had never been
derived: at 110 um the CLUTs stand 100 um further east, the band west of
them holds plane 0's pixel buffer, which the placer had spread into the strip
above the CLUTs, and the mixer takes its place there (run 049 tried 150, 130
and 110 um). Global-route overflow fell from 5,541 to 1,507 (base) and from
5,656 to 1,212 (revision B), the nets with global-route guides inside a
macro from 131 to 72 and from 141 to 54, the global wire length by 4.7% and
7.5%, the detailed router's own count after three passes from 30,756 to
23,586 and from 36,868 to 21,828, sign-off's router violations from 14,905
to 13,990 and from 15,822 to 14,035, DRC violations from 7,388 to 5,443 and
from 7,560 to 5,442, antenna nets from 220 to 155 and from 226 to 150, and
the wires that touch an SRAM's inner met2 from 4,586 to 483 and from 2,436 to
447. Worse: setup at the slow corner (-4.82 to -5.90 ns in the base, -3.34
to -4.36 ns in revision B) on the timing generator's run flag to the output
FIFO's read pointer, revision B's shift hold (-0.89 to -1.33 ns) and a new
pulse-width miss on a `clk_pix` pin, and `clk_core`'s port registers in
revision B at 0.509 ns against 0.5 ns. CI passed at faf7a98, the flow of run
050.

After three passes of detailed routing the router's violations gather at the
band's top beside the AXI channel's mouth, where one 200 x 100 um tile of run
050's base holds 2,286 of its 15,322 violation entries, and 1,005 antenna
diodes among its cells. The antenna repair's five rounds put 7,577 diodes into the base
and 7,335 into revision B, up to 32 on one net (`runs/050`). Run 051 routed
run 050's revision B with one round and with none: the router's violations
fell by 5% and 7% and DRC by 10% and 16%, but 396 and 888 nets then broke an
antenna rule in place of 150, so the repair keeps its five rounds and the
diodes are a part of the routing misses, not their cause. Buffers at the
channel feet for the nets between the band and the edge channels raised the
overflow and were taken out again (run 049).

**The router converges when it is let run, and the committed flow is one
step ahead of the build folder.** Every route since run 027 stopped detailed
routing after three passes. Run 051 let run 050's revision B go on: the
router's own count went from 21,828 after the third pass to 9,282, 4,520,
3,013, 2,124, 1,593, 1,435, 1,225 and 937 after the eleventh, at five to ten
minutes a pass at three threads, and then levelled off between 546 and 675
from the fifteenth pass on; it was stopped after the nineteenth (558), before
the router's own end, so that route was not signed off. After run 052 the flow lets detailed routing run to the router's own end with `ROUTE_WITH_OVERFLOW=1` too
(commit cd8e281). No full build has used it yet: the build folder and every
figure in this README are run 052's (commit 0d7307d), and `make -n
flow-final` says that every stage would run, since the flow's configuration
changed. CI passed at cd8e281 as well; the commits after it change records
and documents only.

Before run 050, runs 042 to 048 had taken the overflow from 13,374 and
15,490 (run 037) to 5,541 and 5,656: run 042 (commit 1d56095) stopped the
global router at its tenth extra iteration, which left the least overflow
(on run 047's database twenty gave 29,207 against 5,872); runs 043 and 044
placed the north row by its read edges; and runs 044 to 048 gave the power
grid fewer, wider straps (met4 3.2 um wide at a pitch of 108.56 um, met5 3.2
um wide at 54.4 um in VSS/VDD pairs), whose static drop stays within the 3%
limit, and kept the north pins clear of every met4 strap. Run 039 ran `make signoff ROUTE_WITH_OVERFLOW=1` from a
clean checkout of commit d05a093, with an empty build folder: in 2 h 44 min it
rebuilt both revisions from synthesis to GDS, signed them off, wrote the
hand-off views and ran the own checks, and gave back run 037's layouts and
figures exactly (`runs/039_clean_checkout_signoff.rst`). Run 050 was built in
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

Every figure is from run 052, unless the row names another run:
`make signoff ROUTE_WITH_OVERFLOW=1` at commit 0d7307d (base at eight
threads, revision B at four), with the whole sign-off of each revision and
the own checks (`runs/052_top_edge_signoff.rst`, sign-off's figures in
`runs/signoff.csv`). The hand-off views in `build/handoff` are run 052's.

| Target | Limit | Base | Revision B | Source |
|---|---|---|---|---|
| Lost pixels at full load | 0 | 0 | 0 | sign-off `bench` |
| Starting utilization | 42% base, 47% B | 41.86% | 46.97% | floorplan check |
| Die area | 3,316,000 and 3,190,000 um2 | 3,302,780 um2 | 3,179,612 um2 | sign-off `goals` |
| Global-route overflow | none | 1,555 | 961 | flow |
| Band density after tree and repair | 62% base, 66% B | 70.1% | 73.9% | `make density` |
| Router violations | none | 14,134 | 14,131 | sign-off `routing` |
| DRC violations | none | 5,466 | 5,507 | sign-off `drc` |
| Antenna | none | 213 nets | 182 nets | sign-off `antenna` |
| Setup, func, ss_100C_1v60 | no negative slack | -5.31 ns, 70 endpoints | -1.42 ns, 776 endpoints | sign-off `slack` |
| Hold, func, ss / ff | no negative slack | -0.20 / -0.11 ns | -0.12 / -0.09 ns | sign-off `slack` |
| Recovery, removal and pulse width, func | no negative slack | pass | pass | sign-off `slack` |
| Hold and removal, shift | no negative slack | hold -0.29 ns at ss (6 endpoints) and tt (11); removal -0.15 ns at ss (1) | hold -0.61 ns at ss (7); removal -0.08 ns at ss (1) | sign-off `slack` |
| Core clock insertion, skew, ss_100C_1v60 | 3.5 ns, 0.6 ns | 5.60, 1.63 ns; 3.89, 0.95 ns placed | 4.61, 1.16 ns; 3.90, 0.99 ns placed | own check |
| Clock-tree slew, ss_100C_1v60 | 0.24 ns | 1,669 of 15,051 pins over, worst 2.87 ns | 1,956 of 14,897 pins over, worst 2.53 ns | own check |
| Standard-cell idle power | 15% of full load | 41.2% (13.14 of 31.92 mW) | 40.8% (12.96 of 31.73 mW) | own check |
| Static IR drop | 3% per rail | 1.68% (30.3 mV) | 1.97% (35.4 mV) | sign-off `ir` |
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
- a power grid with fewer, wider straps that passes the grid check on both
  nets and sign-off's `ir` check on both revisions, and north pins clear of
  every met4 strap, which the floorplan check tests (runs 044 to 048); every
  macro's top edge 0.8 um above a multiple of 6.9 um, which the floorplan
  check tests (run 049, commit 107f660, not yet built in full);
- the band's east column at 110 um, which took global-route overflow to
  1,507 and 1,212 (runs 049 and 050);
- an ECO round on the routed database against sign-off's extraction
  (`make flow-eco ECO=1`, run 038), opt-in until a route without overflow
  exists, because on the unfinished routes it made the layout worse.

Open, each with its figure in `signoff/pending`:

- **Routing.** The eight SRAMs cover two thirds of the core and block met1 to
  met4, so the logic's wires must fit in the band, and every net between the
  west part of the band and the logic north and east of the CLUTs crosses the
  CLUT column's west edge, in the strip or the channel under the CLUTs: 497
  nets in the base and 420 in revision B after run 050's tree, against
  about 680 tracks, before the cells' own wiring there. Global route ends
  with 1,555 (base) and 961 (revision B) overflow (run 052), and 72 and 52
  signal nets still have guides inside a macro (run 049's trial of the same
  flow). The route with overflow, stopped after three passes, leaves 14,134
  router violations in the base and 14,131 in revision B (run 052; 14,905
  and 15,822 in run 048), most of them met1 shorts and spacing in the band, the
  worst at the AXI channel's mouth among the antenna repair's diodes, and the
  DRC, LVS, antenna, timing and electrical misses follow from it. Without its
  three-pass limit the router converges on this floorplan: on run 050's
  revision B its own count went from 21,828 after the third pass to 9,282,
  4,520, 3,013, 2,124, 1,593, 1,435, 1,225 and 937 after the eleventh, and
  levelled off between 546 and 675 up to the nineteenth, where it was
  stopped (run 051; on run 037's base, with eleven times the overflow, it had fallen only
  to 54,895 after nine). The flow now routes to the router's own end (commit
  cd8e281), which no full build has used yet.
- **Cell density.** After the tree and repair the band holds 70.1% (base) and
  73.9% (revision B) of its free area in cells on average (run 052), over the
  caps of 62% and 66%, because the CLUT channel and the halos are not
  placement area, and run 033's gate clones add about 17,000 um2 (72.1% and
  75.9% on the final layouts, with the antenna diodes).
- **Clock tree.** 3.89 and 0.95 ns (base) and 3.90 and 0.99 ns (revision B)
  of insertion and skew placed, 5.60 and 1.63 ns and 4.61 and 1.16 ns with
  extraction (run 052; run 050: 3.94 and 0.90 ns, 3.93 and 0.94 ns placed,
  5.30 and 1.54 ns, 4.45 and 1.21 ns extracted), against
  3.5 and 0.6 ns; best placed 3.81 and 0.80 ns (revision B, run 033, before
  its leaf buffers were sized). The trunk takes
  about 1.6 ns to its half buffers and the four leaf levels about 2.2 ns; the
  extracted figures carry the detoured routes. About one in six or seven
  clock-tree pins is over the 0.24 ns slew limit on those routes; the SRAM
  clock pins are not.
- **Idle power.** 41.2% (base) and 40.8% (revision B) of full load (run
  052; run 050: 41.3% and 41.5%; 22.0% on the first floorplan, run 027). The clock group takes about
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
- **Reset and pixel-clock pins.** `rst_pix_n`'s buffer stands beside the
  pixel domain's reset synchronizers in the west part of the band, far from
  its pin on the east edge, so the hand-off model gives that pin a large
  input capacitance; func recovery and removal pass on both revisions of run
  052, and in `shift` removal misses by 0.15 ns (base) and 0.08 ns
  (revision B) at one endpoint each. Shift hold from the output FIFO to the
  timing generator misses by 0.29 and 0.61 ns, and the `clk_pix` port
  registers spread by 0.77 and 0.66 ns in `func` against 0.5 ns, on the
  pixel clock's detoured wires. The timing generator lies mostly in the
  west part of the band, near the registers that program it.
- **Scan outputs.** A chain ends where the scan order's last arrival bin
  leaves it, often east of the CLUTs, far from the `scan_out` pins on the
  west edge. With placement parasitics every `scan_out` path meets the
  tester's budget in `func`; on the detoured routes they miss by up to
  0.90 ns (base, 5 outputs) and 2.14 ns (revision B, 3; run 052).
- **Cell count.** 46,105 synthesized cells against a plan of about 37,000,
  within sign-off's size limit. The locked limits set `cells` to 74,000 as a
  ceiling at twice the plan, but sign-off takes that setting as the plan and
  allows 1.5 times it, 111,000 cells; the limit is kept as locked and listed
  in `signoff/pending` (the netlist is within 1.5 times 37,000 as well).

On both revisions, sign-off passes for the bench, coverage, mutants,
gatesim, size, equivalence, `rtl`, structure, crossings, placement, macros,
grid, power, IR drop, corners, parasitics, SDC, constraints, exceptions and
goals (run 052), and the scan flush passes through all eight chains.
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
