Run 056: the ECO round on run 053's layouts, taken through sign-off
=====================================================================

``make signoff ROUTE_WITH_OVERFLOW=1 ECO=1`` in the project's build folder,
which held run 053's databases, so that every stage up to the final one was
up to date and only the ECO round (``make flow-eco``) and sign-off of its
databases (variants ``base_eco`` and ``b_eco``) ran, with the base's
hand-off views; the own checks did not run (below). The round ran at eight threads in the base and seven in
revision B. Run 053's sign-off folders and hand-off views were kept aside
before the run. The run was started four times; the first three starts were
stopped on what they showed, and each finding changed the round
(``flow/scripts/eco.tcl``, ``flow/scripts/eco_unroute.tcl``,
``flow/Makefile``). The fourth start, at commit e40ff62, is the run whose
figures follow: it began at 00:54 and ended at 04:40 (3 h 46 min), with the
base's hand-off.

The round
---------

It reads run 053's final database and sign-off's parasitics of it, repairs
design rules (``repair_design``), setup (``repair_timing``, now without gate
cloning, since run 054's repair cloned a clkbuf_16 across 2,127 um) and hold,
legalizes the new and resized cells, removes the wires of every net that the
repair touched, routes those nets globally and hands the database to ORFS's
detailed route (twenty passes, as in run 053), fill, final report and GDS
steps. The repair gave the same figures in every start (its own timing, with
the ``func`` constraints and sign-off's parasitics; a new net's delay is the
resizer's estimate until it is routed):

===================================== ======================= =======================
Figure                                Base                    Revision B
===================================== ======================= =======================
worst setup, ss, before / after       -5.344 / -0.767 ns      -2.225 / -1.967 ns
total negative setup slack            -62.5 / -1.5 ns         -470.5 / -2.8 ns
worst hold, before / after            -0.273 / -0.273 ns      -0.197 / -0.197 ns
pins over the slew limit              4,679 / 1,568           3,593 / 1,096
pins over the capacitance limit       348 / 43                250 / 14
slew violations found (resizer)       630                     519
buffers for design rules, resized     265 in 636 nets, 315    233 in 524 nets, 243
setup: buffers, resized               4, 36                   9, 79
hold buffers                          201                     201
===================================== ======================= =======================

(The slew-limit counts are pins, the antenna diodes on a net included: on
run 053's base 3,284 of sign-off's 4,425 pins over the limit are diode pins.)

Legalization
------------

First start (commit d65c011): every unchanged cell was locked around the
placer, as in run 054. The placer moved 225 (revision B) and 273 (base) of
the 744 and 808 new and resized cells by 20 um or more, up to 508.3 um (a hold
buffer resized to a buf_2): even a flip-flop that grew by one drive step
(``u_pixel_buffer0/read_data[52]``, sdfxtp_1 to sdfxtp_2) went 122 um, for
lack of a gap near it. Revision B's detailed route then stopped on DRT-1231
(below).

A trial with every unchanged cell within 30 um and three rows of a new or
resized cell left free (24,066 cells in revision B) moved the other freed
cells by less than 20 um, all but one, and the resized cells by less than 20
um, but it moved 1,301 antenna diodes, 468 of them by 20 um or more (up to 436
um). So the diodes stay locked.

Second start (commit 6df7377): unchanged cells within 20 um and two rows of a
new or resized cell free (11,477 and 11,607), diodes locked. Resized cells
moved by 20 um or more: 3 (revision B) and 5 (base). But 152 and 177 new
cells and 108 and 154 freed cells still moved by 20 um or more, and the
farthest were all from the strip above the north row: repeaters and buffers
on line buffer 0's write nets, with drivers in that strip at y about 1,420
um, legalized at y 992.8 um on the band's edge, across the 416.5 um SRAM
(``u_line_buffer0/u_ram0/load_slew6356`` 442 um). 4,228 and 4,282 nets were
touched, and the global route of them alone ended with 4,838 and 6,371
overflow. This start was stopped in its first detailed-route pass.

The strip above the north row holds two rows (y 1,419.84 and 1,422.56 um)
along the whole width, with nine rows in the write-bus riser. On run 053's
revision B it held 1,244 antenna diodes, 820 fill cells, 214 placement repair
buffers, 119 long-wire repeaters, 54 load-slew buffers, 50 input and 33
output port buffers, 46 hold buffers, 387 cells of line buffer 0 and 33 of
decoder 0 (6,870 um2 of cells), so a cell freed there has no room but the
band. Of those 1,244 diodes, 706 sit on top-level repair-buffer nets and
392 on line buffer 0's own nets (its SRAM write pins face the strip), 54 on
AXI read-channel port nets and 26 on decoder 0's: the antenna repair puts
them beside the pins of the long write nets that run up the riser and along
the strip.

Third start (commit 9de319b): after each placer round, every new buffer
(buf or clkbuf) that moved 40 um or more is removed again (its loads go to
its input net) and every unchanged cell that moved as far goes back to its
place and is locked, and the placer runs again, at most eight rounds. The
resizer's own ``remove_buffers``, given the 146 far buffers of revision B in
a trial, removed 2,168 buffers, so the script removes them itself. The
eighth round still left five port buffers of revision B about 505 um away,
so a ninth round now follows the eighth's corrections (commit d5536c4).
That start stopped in the detailed-route hook's power-grid check
(PSM-0069, 63 and 96 unconnected cells in the top strip's rows): cells that
the placer had moved to a row of the other orientation went back to their
place with the wrong orientation. The rounds now restore the orientation
with the place, and the round stops if a cell is not in its row's
orientation; that check fails on the third start's database (63 cells) and
passes on run 053's (commit e40ff62).

Fourth start (commit e40ff62):

===================================== ======================= =======================
Figure                                Base                    Revision B
===================================== ======================= =======================
unchanged cells freed                 11,607                  11,477
new buffers removed again             175                     147
unchanged cells locked again          212                     136
cells added / resized in the end      295 / 338               296 / 301
moved 20 um or more: new, resized,    5, 25, 42               7, 15, 45
unchanged
farthest                              505.0 um (a repeater of 513.5 um (a hold buffer
                                      line buffer 0, resized  resized to a buf_2)
                                      to a buf_2)
nets touched, wires removed           3,820, 3,525            3,799, 3,503
===================================== ======================= =======================

A resized cell that the placer moves far is not undone, and the ninth round,
which runs without checks, can move cells again: in the base
``u_line_buffer0/u_ram1/wire6226`` (buf_1 to buf_2) went from the write-bus
riser at y 1,438.9 um to y 965.6 um, and ``u_line_buffer0/wire6004``, an
unchanged buf_6, from the strip above the north row (y 1,419.8 um) to y
990.1 um, across the SRAM. These are listed weaknesses of the round. The
round's own timing after legalization equals its timing before it (-0.767
and -1.967 ns), so it does not see the moves: the moved cells' nets keep the
parasitics that it read or the resizer's estimates until they are routed.

DRT-1231
--------

Revision B's detailed route of the first start stopped in its first pass::

   [ERROR DRT-1231] Pin u_regs/slot_table_register\[22\]$_DFFE_PN1P_/SCE does not have access point

as in run 054's second trial. A detailed route of that database alone, at
seven and at four threads, stopped at the same pin. The register has the same
cell, place and orientation as in run 053, and the pin keeps three preferred
access points in the database; the router's pin access reports four pins
without an access point in run 053's route as well as here. With the wires of
that register's six nets removed (their guides kept), the same route went
past the point where it had stopped (to 20% of the first pass, where it was
stopped). So the stop comes from a kept wire on that register's nets; why the
router then finds no access point was not found. The flow's ECO stage now
runs ``flow/scripts/eco_unroute.tcl`` after a detailed route that stops on
DRT-1231: it removes the kept wires of that pin's instance and the route
starts again, at most twelve times; any other failure stops the stage. In
the second and fourth starts revision B stopped once on that pin and went on
after it.

Global and detailed route
-------------------------

The global route of the touched nets alone (3,799 in revision B, 3,820 in
the base) ended with 2,796 and 3,905 overflow, against 961 and 1,555 for the
whole block in run 053. Revision B's detailed route stopped once on
DRT-1231 at the same register's pin, the stage freed its five kept wires
(``5_2_eco_unroute_1.log``) and the route started again and ran its twenty
passes in 1 h 53 min at seven threads (run 053's first route: 2 h 27 min at
four):

============================ =============================================== ===============================================
Pass                         Revision B, round (run 053's first route)       Base, round (run 053's first route)
============================ =============================================== ===============================================
1 to 5                       31,908 / 8,721 / 7,266 / 3,608 / 2,860          38,552 / 9,452 / 7,894 / 4,252 / 3,383
                             (47,728 / 22,766 / 21,358 / 7,980 / 3,737)      (48,513 / 22,433 / 21,235 / 8,316 / 4,125)
6 to 10                      2,178 / 1,941 / 1,726 / 1,596 / 1,505           2,992 / 2,657 / 2,555 / 2,414 / 2,260
11 to 15                     1,268 / 1,242 / 1,204 / 1,127 / 1,081           1,982 / 1,950 / 1,818 / 1,669 / 1,628
16 to 20                     1,027 / 994 / 1,291 / 1,016 / 917 (run 053:     1,476 / 1,400 / 1,690 / 1,376 / 1,218 (run
                             696 after pass 20)                              053: 837 after pass 20)
============================ =============================================== ===============================================

The base's passes grew to 19, 24 and 28 minutes (passes 14 to 16) and took
3 h 22 min in all at eight threads (run 053's first route: 2 h 39 min).

Sign-off of revision B
----------------------

``signoff run signoff/misty_dc_b.toml -D variant=b_eco --record`` gave
SIGNOFF FAIL, 21 checks passed: ``parasitics`` failed, because one net is
open, and routing, antenna, drc, lvs, slack, clocks and electrical are open.
The open net is ``axi_rdata[20]``: the port's wire does not reach the hold
buffer on it (``hold6581``, from the tree stage's hold repair, connected in
run 053). Against run 053's revision
B:

==================================== ====================== ======================
Figure                               Run 053                Run 056 (round)
==================================== ====================== ======================
router violations (shorts)           675 (27)               871 (45)
open nets                            0                      1 (axi_rdata[20])
DRC violations of the kit's deck     228                    307
LVS shorts                           12                     7
wires touching an SRAM's inner met2  753                    787
nets breaking an antenna rule        204                    256
func setup, ss                       -1.42 ns, 771          -5.86 ns, 61
                                     endpoints, 467 ns      endpoints, 70.8 ns
func setup, tt                       registers pass;        registers pass;
                                     scan_out -0.23 ns      scan_out -0.45 ns
scan_out, func, ss                   -2.15 ns, 3            -2.44 ns, 2
func hold, ss / tt / ff              -0.13 / -0.11 / -0.09  -0.12 / -0.11 / -0.09
shift hold, ss / tt / ff             -0.59 / -0.45 / -0.28  -0.52 / -0.43 / -0.27
shift removal, ss / tt               -0.07 / -0.06 ns       -0.16 / -0.07 ns
pins over 1.5 ns slew, ss / tt / ff  3,349 / 1,070 / 368    1,473 / 299 / 130
pins over capacitance, ss            250                    74
clock-pin slew at typical            1.74 ns, 1,474 pins    1.76 ns, 1,546 pins
port registers clk_core / clk_pix    0.65 / 0.65 ns         0.65 / 0.69 ns
cell area                            546,734 um2            550,342 um2
wire length                          2,870,196 um           2,943,663 um
static drop, worse rail              1.97%                  1.97%
==================================== ====================== ======================

The round did what it was built for on most of the block: the pins over the
slew limit fell by 56%, those over their capacitance limit by 70%, and the
setup misses from 771 endpoints and 467 ns to 61 endpoints and 70.8 ns. But
its own new cells made the new worst path: the resizer split the loads of
``u_pixel_buffer0/_4789_`` (a nand2_8) with a clkbuf_2 (``split7709``) and a
buf_2 (``split``), both new, and as routed these drive 409 and 572 fF at 3.35 and 4.27
ns of slew, so decoder 0's ``words_left[0]`` reaches ``u_pixel_buffer0/read_data[48]``
5.86 ns late. The route of the touched nets left 29% more router violations
than run 053's, the open net and more antenna nets, so on revision B the
round trades routing for timing, as run 038 did, though far less.

Sign-off of the base
--------------------

``signoff run signoff/misty_dc.toml -D variant=base_eco --record`` gave
SIGNOFF OPEN, 22 checks passed (no open net), with routing, antenna, drc,
lvs, slack, clocks and electrical open. Against run 053's base:

==================================== ====================== ======================
Figure                               Run 053                Run 056 (round)
==================================== ====================== ======================
router violations (shorts)           808 (33)               1,163 (99)
DRC violations of the kit's deck     233                    381
LVS shorts                           12                     18
wires touching an SRAM's inner met2  761                    944
nets breaking an antenna rule        227                    281
func setup, ss                       -5.34 ns, 69           -9.16 ns, 27
                                     endpoints, 59.8 ns     endpoints, 98.6 ns
scan_out, func, ss                   -0.89 ns, 5            -0.69 ns, 4
func recovery, ss                    passes                 -2.92 ns, 6 endpoints
                                                            (rst_pix_n)
func hold, ss / tt / ff              -0.21 / -0.15 / -0.11  -0.22 / -0.16 / -0.11
shift hold, ss / tt / ff             -0.29 / -0.29 / -0.17  -0.22 / -0.16 / -0.11
shift removal, ss / tt               -0.15 / -0.06 ns       passes
pins over 1.5 ns slew, ss / tt / ff  4,425 / 1,628 / 731    2,169 / 701 / 283
pins over capacitance, ss            348                    118
clock-pin slew at typical            2.01 ns, 1,333 pins    2.02 ns, 1,416 pins
port registers clk_pix func / shift  0.77 / 1.56 ns         0.77 / 1.15 ns (shift
                                                            passes)
cell area                            552,014 um2            555,851 um2
wire length                          3,046,692 um           3,112,879 um
static drop, worse rail              1.68%                  1.68%
==================================== ====================== ======================

Both of the base's worst new paths run through buffers that the round added
and sized for nets shorter than they were routed: ``load_slew7933``, a
clkbuf_1, drives 838 fF at 15.5 ns of slew on the way from ``u_dlp1/alpha[4]``
to plane 1's ``line_weight_x3[8]`` (-9.16 ns), and ``wire7938``, a clkbuf_1
that the round put on ``rst_pix_n`` ahead of its input buffer, drives 322 fF
at 5.9 ns into the port's input buffer, which stands about 1,050 um west of
the pin in the band (as in run 053), so the pixel domain's reset
synchronizer misses recovery by 2.92
ns: the same kind of miss as run 038's, from the same port. The round
halved the slew and capacitance misses and closed shift removal and the
``clk_pix`` port registers in ``shift``, but left the worst setup path,
routing, DRC, LVS and antenna worse.

Not done
--------

``make signoff`` stopped revision B at its SIGNOFF FAIL, before its hand-off,
so the make ended without the own checks (clock insertion and skew,
clock-tree slew, band density, idle power, scan flush) on either round's
databases; they were not run. The base's hand-off ran on its round's
database (its idle power from the ``idle`` and ``workload`` activity: 40.9%,
13.10 of 32.00 mW, against run 053's 41.2%); those views were then put
aside. Sign-off's ``--record`` rows of the round were not kept in
``runs/signoff.csv``, which holds run 053, the build that the README's
figures come from; the figures are in the tables above. After the run, run
053's sign-off folders and hand-off views were put back into the build
folder, so ``build/`` holds run 053's sign-off and hand-off, run 053's final
databases and the round's final databases of both revisions.

Kept and not kept
-----------------

The round's changes stay in the flow (commits d65c011 to e40ff62): no gate
cloning, legalization with a window of free neighbours, far buffers removed
and far neighbours locked, orientation restored and checked, and the
DRT-1231 restart. The round stays opt-in (``ECO=1``); sign-off and the
hand-off read the final stage's databases.

What follows
------------

- The round needs its own timing after legalization and a second look at
  the cells that it added: the split buffers of the worst path drive 409
  and 572 fF as routed, which a clkbuf_2 and a buf_2 cannot.
- A resized cell that the placer moves far should be sized back.
- The net ``axi_rdata[20]`` (the port, an antenna diode 142 um west of the
  port and the tree stage's hold buffer ``hold6581``, all as in run 053) was
  left open by the round's route, and the router's last report does not name
  it; why was not found.
- The strip above the north row is full (1,244 diodes in revision B), so
  nothing can be added near line buffer 0's write pins; the antenna diodes of
  the write nets belong in the band or need room in the strip.
