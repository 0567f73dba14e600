# Misty-DC

Misty-DC is the display controller of an HD set-top SoC. It reads two graphics
planes over a 64-bit AXI4 read port under the control of per-line display
lists, decodes five pixel formats into SRAM line buffers, blends both planes
with their CLUTs and alpha over a background color, and drives 24-bit YCbCr
with syncs at 720p60. Registers are on APB3. The block is built flat on
sky130hd at 80 MHz with OpenROAD-flow-scripts, with 46,282 synthesized cells
and eight SRAMs, in a base outline and in revision B, which is 82.80 um
narrower on the east side in run 072's outline.

![Base revision of run 072 after detailed routing](doc/images/layout_base.png)

The base revision of run 072 after twenty passes of detailed routing with the
global route's overflow left in it, drawn by `make picture`: plane 0's line
buffers in the north row, mirrored so that their read ports face the band,
with the AXI channel between the first two; plane 1's in the south row; the
two CLUTs on the band's south edge with the capture rows under them; the
routing channels without rows; and the logic in the band, with the band
east of revision B's edge (right of the CLUTs) kept for repair and routing.
Wires still cross CLUT 0 and the first north macro, where the router's
violations are left. Revision B's layout of run 072, a fifteen-pass route
with many more wires over line buffer 0's first SRAM, is in
`doc/images/layout_b.png`.

**The design is not signed off.** The second floorplan (runs 029 to 072)
takes both revisions through placement and the drawn clock tree, but global
routing still ends with overflow, so the default flow stops there. To get
sign-off's figures and the hand-off views, `ROUTE_WITH_OVERFLOW=1` lets the
route go on to GDS with the overflow left in it; the whole sign-off of run
072's layouts gives SIGNOFF OPEN on both revisions, 22 checks passed on
each, with routing, antenna, DRC, LVS, timing, clock and electrical misses.
Every miss stands in `signoff/pending` with its figure.

**Run 072 is the current layout, of the RTL with every repair.** Four RTL
faults are mended, each with a test of the project's own that fails before
the mend (`runs/069_rtl_repairs_layout.rst`): the decoder decodes every
fetched pixel of a cut-off line and takes a word in the cycle in which its
word register empties (`make bench-widths`, `DECODE_WIDTH` 2 to 4), the
bridge ends a timing-register access during which it sees `rst_pix_n` with
PSLVERR (the `reset_pix` run), and every link reset asserts from a register
of its own clock, so that a reset of one domain changes the registers of
another only at their clock edge (`make reset-domains`). A fifth mend
(commit 6721d92) keeps a core reset from changing a CLUT SRAM's write pins
in mid-cycle: `make reset-domains` judges both CLUT macros' write pins and
fails with 18 faults on the RTL before it. Run 070's base, on the RTL
before the fifth mend, failed sign-off's crossings check because its scan
chain left a three-stage synchronizer after its second stage; commit
895c491 keeps such a synchronizer whole, and crossings passes on both
revisions of run 072.

Run 072 (`runs/072_clut_write_pins_layout.rst`) is `make signoff
ROUTE_WITH_OVERFLOW=1` from placement at commit 79d8f72, resumed after its
first detailed-route stage at 7d6e133 (base) and ede1928 / 49a0ab5
(revision B), with sign-off run again with `--record` at 3e9b31d after the
crossings row left `signoff/pending`. First global route: 2,171 (base) and
2,739 (revision B) overflow, about half of it in tiles without capacity
over and around CLUT 0. The detailed route runs in saved stages, because
run 070's base took 6 h 43 min for twenty passes: the base's twenty passes
(ten, then ten after a restart) left 984 of the router's own violations;
revision B's first ten passes left 8,027, five more after a restart 7,120,
most of them at the AXI channel's mouth under line buffer 0's first SRAM,
and its route was taken to sign-off there, unfinished, because more passes
of the same settings were not bringing it down (commit 49a0ab5). Sign-off
(SIGNOFF OPEN, 22 passed on each): base 943 router violations, 320 DRC,
24 LVS shorts, 168 antenna nets, func setup -2.96 ns; revision B 6,791,
1,538, 58, 248 and -3.95 ns. The targets table below gives run 072's
figures for both revisions, with its hand-off and own checks. CI (`bash
.ci/run` in a fresh clone with an empty HOME) passed at e32742c (49 min),
which has run 072's flow and pending list, and at d298d9a (42 min), which
adds the reset X-check's shown-line requirement and its bad input
(`make xcheck-bad`); the RTL and flow are run 072's, and later commits
change records and documents only.

Earlier layouts, on the RTL before the repairs. Run 066 was the last build of both revisions on that RTL:
`make signoff ROUTE_WITH_OVERFLOW=1` at commit 94db75c on the project's build folder
(`runs/066_base_detailed_route_signoff.rst`). Only the base's detailed route
and later stages ran; revision B's stages were up to date with run 060's
databases, and its sign-off, hand-off and own checks gave run 060's figures
again (`runs/060_met2_derate_signoff.rst`).

Revision B (run 060, met2 derated over the rows only in global routing):
first global route 652 overflow, 74 router violations left after twenty
detailed-route passes, and sign-off finds 73 router violations, 7 shorts, 7
DRC violations, 3 LVS shorts and one wire touching an SRAM's inner layer,
SIGNOFF OPEN with 22 checks passed. Func setup misses by 0.72 ns at 70
endpoints, all from the mixer's plane-on register to its blend registers,
`scan_out[7]` by 0.95 ns, shift hold by 0.43 ns at 7 endpoints; 219 nets
break an antenna rule. The core clock's extracted insertion and skew are
4.59 and 1.15 ns.

The base (run 066) routes run 063's placement, in which the band east of
revision B's edge is kept free during global placement: first global route
580 overflow (1,555 in run 057), the router's own count 133 after twenty
passes in 2 h 35 min, and sign-off finds 127 router violations (1,462), 20
shorts, 18 DRC violations (500), 9 LVS shorts and one wire touching an
SRAM's inner layer (1,513), SIGNOFF OPEN with 22 checks passed. What is left
lies at the AXI channel's mouth and the band's top edge, where the band is
fullest, and on AXI input nets across the first north macro. Timing did not
improve with the route: func setup misses by 1.64 ns at 119 endpoints (run
057: 1.30 ns at 41), in the pixel clock's domain from the timing
generator's run register to the output FIFO's read pointer, through nine
repair buffers and into a register at the end of a `clk_pix` leaf with
1.50 ns of clock slew; a new func removal miss of 0.39 ns sits on the same
timing-generator register. The base's extracted clock is 4.61 / 1.12 ns
(5.37 / 1.59 in run 057).

The base had more overflow than revision B because its CLUT column stands
where revision B's does, so its east column is 84.64 um wider, and global
placement spread the mixer into it and part of plane 0's pixel buffer into
the strip above the CLUTs, whose nets then cross CLUT 0 (run 061); keeping
that band free during global placement (commit e77a6c5, run 063) cured it.
Moving the base's CLUTs to its own east edge gave 682 but would give the two
revisions different macro positions (run 061), and moving the north ports'
buffers and hold cells to the AXI channel's mouth raised revision B's
overflow to 732 (run 062); moving only the input ports' cells there took
revision B to 551 but the base from 580 to 687 (run 065). None of these is
kept.

The ECO round's scripts (`flow/scripts/eco.tcl` with its flow targets) stay
in the tree outside the default build and CI; they last ran at commit
bc37190, on run 060's revision B (runs 067 and 068). The ECO round against
sign-off's extraction (`make flow-eco ECO=1`) keeps
every wire that its repair did not touch and legalizes its cells near where
its repair put them (runs 054 and 056). On run 053's layouts buffers of its
own, sized for shorter nets than they were routed, made worst setup paths of
-9.16 and -5.86 ns (run 056); it no longer uses the two weakest buffers. On
run 060's revision B (run 067) it took its own total negative setup slack
from -11.5 to -1.5 ns and the slew violations from 2,294 to 804, but it
touched 2,724 nets, and their route levelled off near 740 router violations
from the 74 it began with, so the trial was stopped. With `ECO_REPAIR=antenna`
the round changes no cell and repairs antennas after the detailed route
(run 068): the detailed route of the kept wires alone took revision B from 74
to 51 of the router's own violations, but the 522 diodes of one antenna round
set the route back to 26,544, like a first route. The round stays opt-in.

CI (`bash .ci/run` in a fresh clone with an empty HOME) passed at 8e02066
(run 057's flow), at 0892c80 (run 060's flow), at 7746478, which is
run 060's and run 066's flow (commit e77a6c5's change), and at bc37190, which
changes only the opt-in ECO round; the later commits change records and
documents only.

How the overflow came down: runs 042 to 048 took it from 13,374 and 15,490
(run 037) to 5,541 and 5,656 (the global router stopped at its tenth extra
iteration, the north row's edges on the routing grid, a power grid with
fewer, wider straps); run 050 set the band's east column, east of the CLUTs,
to 110 um in place of 210 um, which moved plane 0's pixel buffer out of the
strip above the CLUTs (1,507 and 1,212); run 052 placed the north row by its
top edge again (1,555 and 961); the met2 derate over the rows only gave
1,103 and 652 on the same trees (runs 059 and 060), and the base's band
kept as revision B's during global placement 580 (runs 063 and 066). Trials that raised it are recorded
too (runs 040, 041, 049, 058, 062, 065). Run 039 ran `make signoff
ROUTE_WITH_OVERFLOW=1` from a clean checkout with an empty build folder and
gave back run 037's layouts and figures exactly; run 057 did the same on a
new machine, and its first global route gave run 053's figures again.
Release 1.0 is built from commit 4c95ebf, from the databases of run 037, and
is not signed off: sign-off with `--release` gives SIGNOFF FAIL on both
revisions (`doc/release.rst`).

## Targets

Both columns are run 072's (`runs/072_clut_write_pins_layout.rst`): `make
signoff ROUTE_WITH_OVERFLOW=1` on the RTL with every repair, the base's
route twenty passes, revision B's fifteen (unfinished), and sign-off run
again with `--record` at commit 3e9b31d. Sign-off's figures are in
`runs/signoff.csv` (run 072, both revisions). The hand-off views in
`build/handoff` and the own checks are run 072's.

| Target | Limit | Base | Revision B | Source |
|---|---|---|---|---|
| Lost pixels at full load | 0 | 0 | 0 | sign-off `bench` |
| Starting utilization | 42% base, 47% B | 41.99% | 47.01% | floorplan check |
| Die area | 3,316,000 and 3,190,000 um2 | 3,296,607 um2 | 3,176,341 um2 | sign-off `goals` |
| Global-route overflow | none | 2,171 | 2,739 | flow |
| Band density after tree and repair | 62% base, 66% B | 71.4% (73.5% final) | 75.8% (78.5% final) | `make density` |
| Router violations | none | 943 (101 shorts between signal nets) | 6,791 (1,395) | sign-off `routing` |
| DRC violations | none | 320 | 1,538 | sign-off `drc` |
| LVS | clean | 24 shorts, 523 wires touching an SRAM's inner layer | 58 shorts, 1,658 wires | sign-off `lvs` |
| Antenna | none | 168 nets | 248 nets | sign-off `antenna` |
| Setup, func, ss_100C_1v60 | no negative slack | -2.96 ns, 32 endpoints; outputs -1.81 ns, 4 | -3.95 ns, 299 endpoints; outputs -0.54 ns, 4 | sign-off `slack` |
| Hold, func, ss / ff | no negative slack | -0.31 / -0.15 ns | -0.13 / -0.10 ns | sign-off `slack` |
| Recovery, removal and pulse width, func | no negative slack | pass | pass | sign-off `slack` |
| Hold and removal, shift | no negative slack | hold -0.89 ns at ss (8 endpoints); removal -0.055 ns at ss (6) | hold -1.06 ns at ss (23); removal passes | sign-off `slack` |
| Core clock insertion, skew, ss_100C_1v60 | 3.5 ns, 0.6 ns | 5.26, 1.48 ns | 5.13, 1.29 ns | own check |
| Clock-tree slew, ss_100C_1v60 | 0.24 ns | 2,258 of 14,781 pins over, worst 3.17 ns | 2,509 of 14,713 pins over, worst 3.12 ns | own check |
| Standard-cell idle power | 15% of full load | 43.3% (13.92 of 32.12 mW) | 43.7% (14.12 of 32.33 mW) | hand-off |
| Static IR drop | 3% per rail | 1.70% (30.6 mV) | 1.96% (35.3 mV) | sign-off `ir` |
| Scan flush, 8 chains | every chain | pass | pass | own check |
| Synthesized cells | about 37,000 planned, sign-off allows 1.5 times (55,500) | 46,282 at `DECODE_WIDTH` 1, sign-off `size` passes on both revisions | same netlist | sign-off |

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
  lines and 98.43% of branches, run 028's RTL); `make bench-widths` builds the
  bench at `DECODE_WIDTH` 2, 3 and 4 and runs the cut-off and RLE8-rate cases
  with `formats` and `cutoff` there; the `reset_pix` run sweeps the pixel
  reset over timing-register accesses;
- the reset-domain check (`make reset-domains`), which fails on every
  register that takes data from a register another reset clears without an
  edge of its clock, and on its four bad inputs (`make reset-domains-bad`);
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
  (run 056); without the two weakest buffers, and with an antenna-only mode
  (runs 067 and 068).

Open, each with its figure in `signoff/pending`:

- **Routing.** The eight SRAMs cover two thirds of the core and block met1 to
  met4, so the logic's wires must fit in the band and its channels. On the
  RTL with every repair (run 072) global route ends with 2,171 (base) and
  2,739 (revision B) overflow, about half of it in tiles without capacity
  over and around CLUT 0. After twenty passes of detailed routing sign-off
  finds 943 router violations, 320 DRC violations and 24 LVS shorts in the
  base, 684 of the router's around CLUT 0 and 90 at the AXI channel's
  mouth; revision B's route was stopped after fifteen passes with 7,120 of
  the router's own violations, most of them at the AXI channel's mouth under
  line buffer 0's first SRAM, where its wires cross that SRAM (sign-off:
  6,791 router violations, 1,538 DRC, 58 LVS shorts). 168 (base) and 248
  (revision B) nets break an antenna rule; the flow repairs antennas only
  after global routing, and one round of repair after the detailed route
  set revision B's route of run 060 back to a first route (run 068). On the
  RTL before the repairs the routes were much closer: run 066's base 127
  router violations and run 060's revision B 73, from 580 and 652 overflow.
- **Timing and electrical.** Setup at the slow corner misses by 2.96 ns at
  32 endpoints in the base, worst from plane 0's buffer read word to line
  buffer 0's third SRAM, and by 3.95 ns at 299 in revision B, through its
  unfinished route at the AXI channel's mouth; outputs at the tester's
  budget miss by 1.81 and 0.54 ns at scan outputs, and 1,691 and 2,525 pins
  are over the 1.5 ns slew limit (run 072). The long nets that remain were
  sized with the global route's parasitics, not the routed wires'. The ECO
  round against sign-off's extraction sees them, but its route of the nets
  that it touches did not converge on earlier layouts (runs 056 and 067), so
  it stays opt-in.
- **Cell density.** After the tree and repair the band holds 71.4% (base)
  and 75.8% (revision B) of its free area in cells on average (run 072),
  over the caps of 62% and 66%, because the CLUT channel and the halos are
  not placement area, and run 033's gate clones add about 17,000 um2 (73.5%
  and 78.5% on the final layouts, with the antenna diodes).
- **Clock tree.** 5.26 and 1.48 ns (base) and 5.13 and 1.29 ns (revision B)
  of insertion and skew with sign-off's extraction and the late derate at
  ss_100C_1v60 (run 072), against 3.5 and 0.6 ns; run 066's base had 4.61
  and 1.12 ns, and the best placed figures were 3.81 and 0.80 ns (revision
  B, run 033). The trunk takes about 1.6 ns to its half buffers and the four
  leaf levels about 2.2 ns, placed, and the rest comes from the extraction
  of the wires as routed, which the tree stage does not see. About 15% of
  the clock-tree pins are over the 0.24 ns slew limit (2,258 and 2,509), the
  worst at the ends of the tree builder's `clk_pix` leaves; the SRAM clock
  pins are not.
- **Idle power.** 43.3% (base) and 43.7% (revision B) of full load (run
  072; 22.0% on the first floorplan, run 027). Every inferred gate hangs on
  the ungated tree (DR-16), so that tree and the clock pins of its gate
  clones run in idle. The cells that the architecture keeps clocked in idle
  (the trunk, the ungated registers with their L2 and leaf buffers and the
  SRAM clock leaves, the `clk_apb` and `clk_pix` trees, the clocked
  flip-flops and the logic) took 6.98 mW, 20.2% of full load, before any
  gate clone (run 039's base, `make idle-power` lists the parts of the
  tree), so by this estimate no gate tree that keeps those sinks clocked
  reaches 15%.
- **Reset and pixel-clock pins.** In `shift`, removal misses by 0.055 ns at
  six endpoints in the base (run 072, `rst_apb_n` to its link reset
  synchronizer) and passes in revision B, and shift hold misses by 0.89 ns
  (base, the output FIFO's write pointer to its synchronizer) and 1.06 ns
  (revision B, the output FIFO to the timing generator's lock register).
  Func recovery, removal and pulse width pass on both. The `clk_pix` port
  registers spread by 1.95 ns (base) and 1.10 ns (revision B) in `func`
  against 0.5 ns: the tree builder's `clk_pix` leaves span the band, since
  the pixel domain's registers lie across it, far from the pixel pins on
  the east edge.
- **Scan outputs and hold at scan inputs.** A chain ends where the scan
  order's last arrival bin leaves it, often far from the `scan_out` pins on
  the west edge; on the routed wires `scan_out[6]` misses the tester's
  budget by 1.81 ns in the base and `scan_out[4]` by 0.54 ns in revision B
  (run 072). Func hold misses by 0.31 ns (base) and 0.13 ns (revision B)
  at the slow corner from a scan input to a pixel-buffer word.

- **Reset weaknesses of the repaired RTL** (`runs/069_rtl_repairs_layout.rst`,
  not mended). The output FIFO's Gray pointers cross through
  two flip-flops, so a reset of one side can show one or two stale pixels or
  a wrong full level for a cycle. An access whose PREADY rises within three
  `clk_apb` cycles after `rst_core_n` or `rst_pix_n` falls can end OKAY.

On both revisions, sign-off passes for the bench, coverage, mutants,
gatesim, size, equivalence, `rtl`, structure, crossings, placement, macros,
grid, power, IR drop, corners, parasitics, SDC, constraints, exceptions and
goals (run 072), and the scan flush passes through all eight chains of both revisions.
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
review or a failing test, and CI runs the coverage check. The four repairs
of run 069 (commits 62bbb4d and 2ca6bf3) each have a failing test as their
reason.

## Using it

Tools that the project needs, all on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS from it signs the design
off), OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout, Verilator,
Icarus Verilog, Python 3, ImageMagick for the picture, `bc` and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the model's self-check, the reset X-check with its bad input, the reset-domain check with its bad inputs, the bench at `DECODE_WIDTH` 2 to 4, the bench with mutants, coverage, the flow through global placement of both revisions with scan, `signoff --early` on each revision's global placement, and the floorplan check with its bad case |
| `make model` | regenerates the bench cases in `tests/cases/` from `model/` |
| `make bench` | `signoff run signoff/misty_dc.toml --only lock,design,bench` |
| `make flow-cts REVISION=b` | synthesis through the clock tree (`REVISION=base` for the base) |
| `make flow-final REVISION=b` | on through routing, fill and GDS; stops at global routing while overflow remains |
| `make flow-final REVISION=b ROUTE_WITH_OVERFLOW=1` | the same with the overflow left in the route, for sign-off's figures and the hand-off |
| `make flow-eco REVISION=b ROUTE_WITH_OVERFLOW=1` | one ECO round on the final database against sign-off's parasitics (repair of slew, capacitance, setup and hold, legalization with the neighbours of each changed cell free, then the touched nets routed again with the other wires kept, or with `ECO_ROUTE=full` the whole block); with `ECO_REPAIR=antenna` no repair, only antenna repair after the detailed route (`ECO_ANTENNA_ROUNDS`); sign-off and the hand-off read its views only with `ECO=1` (runs 038, 054, 056, 067 and 068) |
| `make -n flow-final`, `make flow-status` | which stages would be redone, and why |
| `make flow-estimate ESTIMATE_STAGE=4_cts` | global-route overflow by region and the nets that cross a macro |
| `make density`, `make flow-clock`, `make clock-slew` | the band density, clock insertion and skew, and clock-tree slew checks |
| `make door-cut` | the nets that cross the CLUT column's west edge, by kind and by driving and reading unit, and each unit's cell area on the two sides (a report) |
| `make handoff REVISION=b` | the hand-off views of one revision in `build/handoff/`, from its final database and sign-off's parasitics |
| `make pin-check` | north and west pins kept between revisions, east pins in order |
| `make signoff ROUTE_WITH_OVERFLOW=1` | both revisions to GDS side by side (fourteen threads), the whole sign-off of each with its record, the hand-off views and then the own checks (without the setting it stops at global routing while overflow remains; with `ECO=1` through the ECO round) |
| `make xcheck`, `make xcheck-bad`, `make idle-power` | the reset X-check (ports known, and a line of the programmed background shown after each reset), the X-check on a copy of the RTL whose output FIFO read pointer is not reset (must fail), and the idle-power figure |
| `make reset-domains`, `make bench-widths` | the reset-domain check of the RTL, and the bench at `DECODE_WIDTH` 2, 3 and 4 |

The base runs at eight threads and revision B at six (four before run 069);
the results repeat at a fixed count (run 053 gave run 052's databases again up to global routing;
the base's global-route database differed in its bytes, not in its log).
`make signoff ROUTE_WITH_OVERFLOW=1` took about 3 h 35 min with the
twenty-pass route in run 053; on run 072's placements the base's detailed
route took 4 h 46 min (2 h 40 min and 2 h 6 min) and revision B's fifteen
passes 7 h 5 min (5 h 25 min and 1 h 40 min), so a build from an empty
folder spans more than one working session, and each saved route stage
(drt1, drt2) is kept for the next `make`. Sign-off's exit status is not
zero unless a revision is signed off, so `make signoff` stops before that
revision's hand-off and the own checks; in run 072 `make handoff
REVISION=...` and `make own-checks` ran after it by hand. Revision B has
its own configuration: `signoff run signoff/misty_dc_b.toml`.

The documents are in `doc/`. `runs/` records each run that decided
something, and `runs/runs.csv` lists them.
