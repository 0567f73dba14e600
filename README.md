# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with 46,105 synthesized cells
and eight SRAMs, in a base outline and in revision B, which is 84.64 um
narrower on the east side.

![Base revision of run 053 after detailed routing](doc/images/layout_base.png)

The base revision of run 053 after twenty passes of detailed routing with the
global route's overflow left in it, drawn by `make picture`: plane 0's line
buffers in the north row, mirrored so that their read ports face the band,
with the AXI channel between the first two; plane 1's in the south row; the
two CLUTs on the band's south edge with the capture rows under them; the
routing channels without rows; and the logic in the band. The wires drawn
over the macros are the nets that the global router could not fit into the
band. Revision B's layout of run 053 is in `doc/images/layout_b.png`.

**The design is not signed off.** The second floorplan (runs 029 to 053)
takes both revisions through placement and the drawn clock tree, but global
routing still ends with overflow (1,555 in the base and 961 in revision B),
so the committed flow stops there. To get sign-off's figures and the hand-off
views, `ROUTE_WITH_OVERFLOW=1` lets the route go on to GDS with the overflow
left in it; the whole sign-off of those layouts gives SIGNOFF OPEN on both
revisions, 22 checks passed on each, with routing, DRC, LVS, antenna, timing,
clock and electrical misses. Every miss stands in `signoff/pending` with its
figure.

Run 053 is the current build: `make signoff ROUTE_WITH_OVERFLOW=1` at commit
89337d9 in the project's build folder, which holds its databases and
hand-off views (`runs/053_twenty_pass_route_signoff.rst`). Its one change
against run 052 lets detailed routing run twenty passes in place of three.
Every stage before detailed routing gave run 052's databases again. Sign-off
now finds 808 router violations in the base and 675 in revision B in place of
14,134 and 14,131, 33 and 27 shorts in place of 6,871 and 7,018, 233 and 228
DRC violations in place of 5,466 and 5,507, and 12 LVS shorts in each in
place of 1,279 and 1,321. The router's own count after the twentieth pass
(837 and 696) sits on only 62 and 46 nets, three quarters of it against an
SRAM: the nets whose global-route guides cross a macro. What is left of the
route is the global route's overflow. The router's own end, its sixty-fourth
pass, would take about six hours for revision B at run 051's rate, so the
overflow mode stops at twenty (`flow/config.mk`); over its last five passes
run 053 still went from 1,052 to 837 (base) and from 848 to 696 (revision B).
The default flow, which stops at global routing while overflow remains, lets
the router run to its own end.

The timing, clock and electrical figures hardly moved while the shorts fell
by 99%: setup at the slow corner is -5.34 ns (base) and -1.42 ns (revision B)
against run 052's -5.31 and -1.42 ns, and the core clock's extracted
insertion and skew are within 10 ps of run 052's. So these misses do not
come from the shorts and violations of the unfinished route, as the records
had said until now, but from the wires as routed, detours included: a
detour that the first passes made stays when it breaks no rule. The tree stage times and repairs with the placement's
parasitic estimate, which puts the core clock at 3.89 ns against 5.60 ns
extracted, and `ROUTE_WITH_OVERFLOW=1` skips the repair after global routing,
so no repair sees routed wires; long nets keep drivers that were sized for
shorter ones (an SRAM address pin at 11.1 ns of slew, a flip-flop driving 878
fF). The repair after global routing, tried on run 053's trees (run 055),
found 421 and 382 slew violations with the global route's parasitics and
took the base's setup at that estimate from -0.86 to -0.08 ns, but that
estimate does not see the detailed route's detours: the base's worst path
ends on a net with a 236 um bounding box and 445.6 fF extracted.

The ECO round against sign-off's extraction (`make flow-eco ECO=1`) keeps
every wire that its repair did not touch (`ECO_ROUTE=incremental`, the
default; run 054), and was taken through sign-off on run 053's layouts in
run 056 (`runs/056_eco_round_signoff.rst`). Its first starts showed why it
had to change: with every other cell locked, legalization put 225 (revision
B) and 273 (base) of the new and resized cells 20 um or more from where the
repair wanted them, up to 508 um, and freed neighbours in the full strip
above the north row went across the SRAM to the band. The round now repairs
without gate cloning, frees the unchanged cells within 20 um and two rows of
a changed one (the antenna diodes stay locked), removes new buffers that
still land 40 um or more away and locks unchanged cells that would move as
far, keeps each cell in its row's orientation, and restarts the detailed
route when it stops on a pin without an access point next to kept wires
(DRT-1231, which goes away once that register's kept wires are removed).
Sign-off then found the pins over the slew limit halved (2,169 in place of
4,425 in the base, 1,473 in place of 3,349 in revision B), those over their
capacitance limit down by two thirds (118 and 74 in place of 348 and 250),
fewer setup endpoints missing (27 and 61 in place of 69 and 771) and shift
removal closed in the base. But the worst paths now run through buffers of
the round's own, sized for shorter nets than they were routed: setup is
-9.16 ns (base) and -5.86 ns (revision B) against -5.34 and -1.42 ns, and
in the base a clkbuf_1 that the round put on `rst_pix_n` (322 fF as routed)
makes a recovery miss of -2.92 ns, as in run 038. The route of the touched
nets left 1,163 and 871 router violations in place of 808 and 675, 381 and
307 DRC violations, and one net of revision B (`axi_rdata[20]`) open, so
revision B's verdict is SIGNOFF FAIL (the `parasitics` check) where run
053's is OPEN; the base's stays OPEN. The round stays opt-in, and sign-off,
the hand-off and this README's figures are run 053's.

CI (`bash .ci/run` in a fresh clone with an empty HOME) passed at e40ff62,
the commit of run 056's flow; the later commits change records and documents
only.

How the overflow came down: runs 042 to 048 took it from 13,374 and 15,490
(run 037) to 5,541 and 5,656 (the global router stopped at its tenth extra
iteration, the north row's edges on the routing grid, a power grid with
fewer, wider straps); run 050 set the band's east column, east of the CLUTs,
to 110 um in place of 210 um, which moved plane 0's pixel buffer out of the
strip above the CLUTs (1,507 and 1,212); run 052 placed the north row by its
top edge again (1,555 and 961). Trials that raised it are recorded too
(runs 040, 041, 049). Run 039 ran `make signoff ROUTE_WITH_OVERFLOW=1` from a
clean checkout with an empty build folder and gave back run 037's layouts
and figures exactly; runs 050 to 053 were built in the project's build
folder. Release 1.0 is built from commit 4c95ebf, from the databases of run
037, and is not signed off: sign-off with `--release` gives SIGNOFF FAIL on
both revisions (`doc/release.rst`).

## Targets

Every figure is from run 053, unless the row names another run:
`make signoff ROUTE_WITH_OVERFLOW=1` at commit 89337d9 (base at eight
threads, revision B at four), with the whole sign-off of each revision and
the own checks (`runs/053_twenty_pass_route_signoff.rst`, sign-off's figures
in `runs/signoff.csv`). The hand-off views in `build/handoff` are run 053's.

| Target | Limit | Base | Revision B | Source |
|---|---|---|---|---|
| Lost pixels at full load | 0 | 0 | 0 | sign-off `bench` |
| Starting utilization | 42% base, 47% B | 41.86% | 46.97% | floorplan check |
| Die area | 3,316,000 and 3,190,000 um2 | 3,302,780 um2 | 3,179,612 um2 | sign-off `goals` |
| Global-route overflow | none | 1,555 | 961 | flow |
| Band density after tree and repair | 62% base, 66% B | 70.1% | 73.9% | `make density` |
| Router violations | none | 808 (33 shorts) | 675 (27 shorts) | sign-off `routing` |
| DRC violations | none | 233 | 228 | sign-off `drc` |
| LVS | clean | 12 shorts, 761 wires touching an SRAM's inner met2 | 12 shorts, 753 wires | sign-off `lvs` |
| Antenna | none | 227 nets | 204 nets | sign-off `antenna` |
| Setup, func, ss_100C_1v60 | no negative slack | -5.34 ns, 69 endpoints | -1.42 ns, 771 endpoints | sign-off `slack` |
| Hold, func, ss / ff | no negative slack | -0.21 / -0.11 ns | -0.13 / -0.09 ns | sign-off `slack` |
| Recovery, removal and pulse width, func | no negative slack | pass | pass | sign-off `slack` |
| Hold and removal, shift | no negative slack | hold -0.29 ns at ss (6 endpoints) and tt (11); removal -0.15 ns at ss (1) | hold -0.59 ns at ss (7); removal -0.07 ns at ss (1) | sign-off `slack` |
| Core clock insertion, skew, ss_100C_1v60 | 3.5 ns, 0.6 ns | 5.60, 1.63 ns; 3.89, 0.95 ns placed (run 052, the same tree) | 4.61, 1.16 ns; 3.90, 0.99 ns placed (run 052) | own check |
| Clock-tree slew, ss_100C_1v60 | 0.24 ns | 1,664 of 15,051 pins over, worst 2.87 ns | 1,932 of 14,897 pins over, worst 2.53 ns | own check |
| Standard-cell idle power | 15% of full load | 41.2% (13.13 of 31.91 mW) | 40.8% (12.95 of 31.73 mW) | own check |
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
  check tests (runs 049, 052 and 053);
- the band's east column at 110 um, which took global-route overflow to
  1,507 and 1,212 (runs 049 and 050);
- detailed routing let run twenty passes with the overflow left in the
  route, which took sign-off's router violations from about 14,100 to 808
  and 675, DRC from about 5,500 to 233 and 228, and LVS shorts from about
  1,300 to 12 (run 053);
- an ECO round on the routed database against sign-off's extraction
  (`make flow-eco ECO=1`, run 038) that keeps the untouched wires (run 054)
  and legalizes its cells near where its repair put them (run 056), opt-in:
  it halved the slew misses, but its own buffers made worse worst paths and
  its route left more router violations, and an open net in revision B
  (run 056).

Open, each with its figure in `signoff/pending`:

- **Routing.** The eight SRAMs cover two thirds of the core and block met1 to
  met4, so the logic's wires must fit in the band, and every net between the
  west part of the band and the logic north and east of the CLUTs crosses the
  CLUT column's west edge, in the strip or the channel under the CLUTs: 497
  nets in the base and 420 in revision B after run 050's tree, against
  about 680 tracks, before the cells' own wiring there. Global route ends
  with 1,555 (base) and 961 (revision B) overflow (runs 052 and 053), and 72
  and 52 signal nets have guides inside a macro (run 049's trial of the same
  flow). After twenty passes of detailed routing sign-off finds 808 and 675
  router violations (run 053), which the router's last report puts on 62 and
  46 nets, most of them those whose guides cross a macro, over the north
  row's west macros, over CLUT 0 and at the AXI channel's mouth; DRC (233 and
  228), the LVS shorts (12 each) and the 761 and 753 wires that touch an
  SRAM's inner met2 come from the same nets, and 227 and 204 nets break an
  antenna rule.
- **Timing and electrical.** Setup at the slow corner misses by 5.34 ns in
  the base (69 endpoints, at an SRAM address pin reached at 11.1 ns of
  slew) and by 1.42 ns in revision B (771 endpoints, from the mixer's
  plane-on register, which drives 531 fF, to the output FIFO), and 4,425 and
  3,349 pins are over the 1.5 ns slew limit (run 053). These figures stayed
  where they were when the shorts fell by 99% (run 053 against run 052), so
  they come from the routed wires: no repair in the flow sees them, since
  the tree stage repairs with the placement's estimate and
  `ROUTE_WITH_OVERFLOW=1` skips the repair after global routing. The ECO
  round is the tool for it: in run 056 it took the pins over the slew limit
  to 2,169 and 1,473, but buffers of its own, sized for shorter nets than
  they were routed, made setup paths of -9.16 and -5.86 ns and a recovery
  miss of -2.92 ns on `rst_pix_n` (base), and its route of the touched nets
  left 1,163 and 871 router violations and one open net (revision B).
- **Cell density.** After the tree and repair the band holds 70.1% (base) and
  73.9% (revision B) of its free area in cells on average (runs 052 and 053), over the
  caps of 62% and 66%, because the CLUT channel and the halos are not
  placement area, and run 033's gate clones add about 17,000 um2 (72.1% and
  75.9% on the final layouts, with the antenna diodes).
- **Clock tree.** 3.89 and 0.95 ns (base) and 3.90 and 0.99 ns (revision B)
  of insertion and skew placed, 5.60 and 1.63 ns and 4.61 and 1.16 ns with
  extraction (runs 052 and 053, the same tree; run 050: 3.94 and 0.90 ns,
  3.93 and 0.94 ns placed, 5.30 and 1.54 ns, 4.45 and 1.21 ns extracted), against
  3.5 and 0.6 ns; best placed 3.81 and 0.80 ns (revision B, run 033, before
  its leaf buffers were sized). The trunk takes
  about 1.6 ns to its half buffers and the four leaf levels about 2.2 ns,
  placed. The extracted figures did not move when run 053 took the route's
  shorts from about 7,000 to about 30, so they do not come from the
  unfinished route's shorts, as this README had said: the tree stage builds
  and times the tree with the placement's parasitic estimate, with which the
  base's insertion is 3.89 ns where sign-off's extraction of the wires as
  routed gives 5.60 ns. About one in eight clock-tree pins is over
  the 0.24 ns slew limit; the SRAM clock pins are not.
- **Idle power.** 41.2% (base) and 40.8% (revision B) of full load (runs
  052 and 053; run 050: 41.3% and 41.5%; 22.0% on the first floorplan, run 027). The clock group takes about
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
  053, and in `shift` removal misses by 0.15 ns (base) and 0.07 ns
  (revision B) at one endpoint each. Shift hold from the output FIFO to the
  timing generator misses by 0.29 and 0.59 ns, and the `clk_pix` port
  registers spread by 0.77 and 0.65 ns in `func` against 0.5 ns. The timing generator lies mostly in the
  west part of the band, near the registers that program it.
- **Scan outputs.** A chain ends where the scan order's last arrival bin
  leaves it, often east of the CLUTs, far from the `scan_out` pins on the
  west edge. With placement parasitics every `scan_out` path meets the
  tester's budget in `func`; on the routed wires they miss by up to
  0.89 ns (base, 5 outputs) and 2.15 ns (revision B, 3; run 053).
- **Cell count.** 46,105 synthesized cells against a plan of about 37,000,
  within sign-off's size limit. The locked limits set `cells` to 74,000 as a
  ceiling at twice the plan, but sign-off takes that setting as the plan and
  allows 1.5 times it, 111,000 cells; the limit is kept as locked and listed
  in `signoff/pending` (the netlist is within 1.5 times 37,000 as well).

On both revisions, sign-off passes for the bench, coverage, mutants,
gatesim, size, equivalence, `rtl`, structure, crossings, placement, macros,
grid, power, IR drop, corners, parasitics, SDC, constraints, exceptions and
goals (run 053), and the scan flush passes through all eight chains.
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
| `make flow-eco REVISION=b ROUTE_WITH_OVERFLOW=1` | one ECO round on the final database against sign-off's parasitics (repair of slew, capacitance, setup and hold, legalization with the neighbours of each changed cell free, then the touched nets routed again with the other wires kept, or with `ECO_ROUTE=full` the whole block); sign-off and the hand-off read its views only with `ECO=1` (runs 038, 054 and 056) |
| `make -n flow-final`, `make flow-status` | which stages would be redone, and why |
| `make flow-estimate ESTIMATE_STAGE=4_cts` | global-route overflow by region and the nets that cross a macro |
| `make density`, `make flow-clock`, `make clock-slew` | the band density, clock insertion and skew, and clock-tree slew checks |
| `make door-cut` | the nets that cross the CLUT column's west edge, by kind and by driving and reading unit, and each unit's cell area on the two sides (a report) |
| `make handoff REVISION=b` | the hand-off views of one revision in `build/handoff/`, from its final database and sign-off's parasitics |
| `make pin-check` | north and west pins kept between revisions, east pins in order |
| `make signoff ROUTE_WITH_OVERFLOW=1` | both revisions to GDS side by side (twelve threads), the whole sign-off of each with its record, the hand-off views and then the own checks (without the setting it stops at global routing while overflow remains; with `ECO=1` through the ECO round) |
| `make xcheck`, `make idle-power` | the reset X-check and the idle-power figure |

The base runs at eight threads and revision B at four; the results repeat at
those counts (run 053 gave run 052's databases again up to global routing;
the base's global-route database differed in its bytes, not in its log).
`make signoff ROUTE_WITH_OVERFLOW=1` takes about 3 h 35 min with the
twenty-pass route (run 053). Revision B has its own configuration:
`signoff run signoff/misty_dc_b.toml`.

The documents are in `doc/`. `runs/` records each run that decided
something, and `runs/runs.csv` lists them.
