Run 037: clock leaves and scan order kept on one side of the CLUT column's west edge, met1 derated over the rows only
=====================================================================================================================

Run 035 left global routing with 17,112 (base) and 20,508 (revision B)
overflow, 91% of it on tiles over the macros, from nets that join band cells
on the two sides of the CLUT column's west edge and find the strip above the
CLUTs and the channel under them full (specification, Wire budgets). This
run first reads what crosses that edge, on run 035's databases of revision B,
then changes the tree stage and the global route's layer adjustments, judges
each change on revision B's global route, and rebuilds both revisions from
their run 030 placements with ``ROUTE_WITH_OVERFLOW=1``.

What crosses the edge
---------------------

A script of this run counted, at each stage of run 035's revision B, the
nets with band pins on both sides of the edge (x = 992.44 um), by the kind of
driver (signal pins only; a scan input counted alone as scan)::

   3_3_place_gp  430 nets: logic 166, repair buffers 264; scan alone 25
   3_place       438 nets: logic 163, repair buffers 275; scan alone 23
   4_cts         536 nets: logic 134, repair buffers 328, clock 74; scan alone 41

Traced back through buffers to their first driver, the signal nets after the
tree come from 430 distinct nets, and only 50 of them cross more than once,
so the repair's buffering does not multiply the crossings: the 430 signal
nets are the placer's cut. The tree stage adds the rest: 74 clock nets,
whose leaf groups and gate clones straddle the edge, and scan nets, which the
scan order after the tree sends across the edge once or more in each
arrival bin.

A placement region for the units that work east of the CLUTs was weighed on
paper before it was tried: the mixer, the output FIFO, the timing generator,
CLUT 1's unit and the 269 cells of the line buffers' read multiplexers
(126,699 um2 in all), in a region over the strip and the east column, which
the placer would keep the other cells out of (run 035 found that it treats
every region so). On revision B's global placement, the nets that would then
join a member to a cell on the other side number 1,370, against the 447 that
cross the edge as the placer put the cells: the placer's own cut already
beats the unit boundaries by a factor of three, chiefly at the mixer's inputs
from the flattened top level (156 nets), the line buffers' capture registers
(189), CLUT 0's write queue (87) and the timing generator's registers (74).
The region was not tried.

Read from the guides of run 035's global route of revision B, 271 nets run
over a macro; the largest classes are the nets between the west part of the
band and the CLUT channel that dip over plane 1's second macro (30 nets, 987
guide boxes), between the west part and the strip over CLUT 0 (33, 883) and
over plane 0's second macro (22, 744), and nets of the north edge channel
that cross plane 0's first two macros (13, 547).

Changes
-------

flow/scripts/clock_leaves.tcl (commit cb0b822): the groups of every level
(leaves, gate clones, L2 and L1) are cut first at the CLUT column's west edge,
so that no clock net of a level joins sinks on both sides.

flow/scripts/scan_reorder.tcl (commit cb0b822): within an arrival bin the
nearest-first order pays 5,000 um for a step across the edge, so that each
bin crosses it at most once.

flow/scripts/route_layers.tcl (commit 90998ff): met1's 0.45 derate for
rails and pins now applies over the rows only, as region adjustments over
the rows merged into 19 areas. The routing channels have no cells, and the
wire budgets count their met1 tracks in full. The same region adjustment on
met2 was tried and dropped: in that trial the global router reported
86,368,343 met2 tracks, a capacity that had wrapped round in some tiles.

Trials on revision B
--------------------

Each trial ran the tree stage and ORFS's global route (30 iterations,
overflow allowed) on run 035's placement of revision B, at four threads::

   run 035:                      met1 6645  met2 7798  met3 2162  met4 3619  met5 284  total 20508
   leaves and scan order:        met1 6130  met2 7216  met3 2083  met4 3524  met5 268  total 19221
   and met1 over the rows only:  met1 4063  met2 7029  met3 1296  met4 2968  met5 134  total 15490

With the new tree stage, the nets across the edge after the tree fell from
577 to 504 (``make door-cut``: clock 74 to 28, scan alone 41 to 30; run
035's record gave 576, counting a scan input like any other pin), the gate
clones from 649 to 616, and the nets that the guides take over a macro from 271 to 236. The
trial of both layer adjustments on run 035's tree (17,381, met2 capacity
wrapped) is not comparable.

The base (eight threads)
------------------------

Tree stage at commit 90998ff::

   clock_leaves: 1466 registers, 16 SRAM clock pins, 200 inferred gates with 706 clones
   clock_leaves: 42 L0, 191 L1, 98 L2 buffers and 906 gates, 186 leaf buffers and 906 gate buffers
   scan_reorder: 10846 flip-flops, 8935 scan inputs moved, 10 idle buffers removed, 150575 um of chain before, 215937 um after

(run 035: 701 clones, 209,196 um of chain after). Global route ended with
13,374 overflow (run 035: 17,112)::

   met1            256569        135210           52.70%             4 /  1 / 3976
   met2            194611        139338           71.60%             1 /  4 / 5753
   met3            211823        138053           65.17%             8 /  1 / 1322
   met4            128598         62396           48.52%             1 /  3 / 2171
   met5             30617         15025           49.07%             1 /  0 / 152
   Total           822218        490022           59.60%            15 /  9 / 13374

Three passes of detailed routing left 137,386, 95,336 and 93,124 violations
(run 035: 152,599, 108,467 and 104,033). Whole sign-off of the base at
commit 90998ff, both modes, ``--record``::

   SIGNOFF OPEN misty_dc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ================== ==================
Figure (sign-off, base)           Run 035            Run 037
================================= ================== ==================
Router violations                 19,615             19,140
Shorts (routing check)            11,826             11,507
DRC violations                    26,836             24,045
Nets breaking an antenna rule     402                369
LVS shorts                        1,458              1,302
Wires touching an SRAM's inner    13,652             12,127
met2
Setup, func, ss_100C_1v60         -2.55 ns (909),    -3.72 ns (908),
                                  1,003 ns in all    777 ns in all
Hold, func, ss / ff               -0.18 / -0.15 ns   -0.21 / -0.16 ns
                                  (2 / 3)            (2 / 6)
Recovery, func, ss_100C_1v60      -1.97 ns (6)       -1.08 ns (6)
scan_out at the tester's budget,  -1.67 ns (6)       -2.93 ns (6)
func, ss_100C_1v60
Hold, shift, ss_100C_1v60         -0.69 ns (6)       -0.56 ns (23)
Port-register skew, func          clk_pix 0.517 ns   clk_core 0.534 ns
                                  (25 of 27)         (1 of 125)
Port-register skew, shift,        1.46 ns            1.35 ns
clk_pix (limit 1.2 ns)
Clock-pin slew at typical         1.73 ns, 1,849     1.92 ns, 1,868
                                  over               over
Pins over the slew limit (ss)     3,428              3,540
met5 wire                         182,244 um         149,362 um
Static IR drop                    1.34%              1.33%
Cell area                         555,027 um2        555,326 um2
================================= ================== ==================

The worst setup path now runs from plane 1's read-select capture register to
CLUT 1's read address on a detoured net; the total of the negative slack
fell by a fifth. The scan chain that ends in the mixer's plane-0 stage now
reaches ``scan_out[6]`` over a longer wire.

Own checks on the base, with sign-off's extraction unless marked placed:

============================== ===================================== =======
Check                          Figure                                Limit
============================== ===================================== =======
Clock insertion, skew (ss)     5.93 ns, 2.23 ns (run 035: 6.17,      3.5, 0.6
                               2.37); placed 3.95 ns, 0.95 ns (run
                               035: 3.94, 0.84)
Clock-tree slew (ss)           2,518 of 15,731 pins over, worst      0.24 ns
                               2.78 ns (run 035: 2,367, 2.52 ns)
Band density, after the tree   71.2% (run 035: 71.1%)                62%
Band density, final            72.6% (run 035: 72.5%)                62%
Idle power                     41.9% (14.48 of 34.57 mW; run 035:    15%
                               41.5%)
Scan flush                     pass, 8 chains
============================== ===================================== =======

The door cut costs the clock tree a little: groups cut at the edge come out
smaller and less even, and the placed skew rose from 0.84 to 0.95 ns.

Revision B (four threads)
-------------------------

The tree stage and global route repeated the trials exactly (616 clones,
15,490 overflow). Three passes of detailed routing left 150,579, 110,549
and 105,857 violations. Whole sign-off of revision B at commit 90998ff::

   SIGNOFF OPEN misty_dc_b (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ================== ==================
Figure (sign-off, revision B)     Run 035            Run 037
================================= ================== ==================
Router violations                 33,985             19,295
Shorts (routing check)            13,371             13,069
DRC violations                    30,945             26,762
Nets breaking an antenna rule     377                348
LVS shorts                        1,352              1,301
Wires touching an SRAM's inner    16,954             14,002
met2
Setup, func, ss_100C_1v60         -3.41 ns (248),    -7.10 ns (821),
                                  213 ns in all      669 ns in all
Hold, func, ss / ff               -0.13 / -0.08 ns   -0.20 / -0.10 ns
                                  (2 / 3)            (3 / 3)
Recovery, func, ss_100C_1v60      -0.86 ns (6)       passes
scan_out at the tester's budget,  -1.56 ns (5)       -1.53 ns (6)
func, ss_100C_1v60
Hold, shift, ss_100C_1v60         -0.81 ns (29)      -1.01 ns (33)
Port-register skew, func, ss      clk_pix 1.06 ns    clk_pix 1.21 ns
                                  (27 of 27)         (27 of 27), clk_core
                                                     0.69 ns (2 of 126)
Port-register skew, shift,        1.39 ns            1.30 ns
clk_pix (limit 1.2 ns)
Clock-pin slew at typical         1.89 ns, 1,689     2.11 ns, 1,752
                                  over               over
Pins over the slew limit (ss)     3,473              3,498
met5 wire                         194,945 um         155,319 um
Static IR drop                    1.59%              1.58%
Cell area                         551,629 um2        548,945 um2
================================= ================== ==================

The router's violations fell by 43%, but setup got worse: the worst path
now ends at plane 0's third macro's chip select (``csb0``), from the
decoder, on a net that the unfinished route sends round, and 821 endpoints
miss against 248. Timing on these routes follows the detours; it is not a
figure that this run set out to move.

Own checks on revision B:

============================== ===================================== =======
Check                          Figure                                Limit
============================== ===================================== =======
Clock insertion, skew (ss)     5.33 ns, 1.75 ns (run 035: 5.39,      3.5, 0.6
                               1.36); placed 3.88 ns, 1.01 ns (run
                               035: 3.86, 1.00)
Clock-tree slew (ss)           2,444 of 15,283 pins over, worst      0.24 ns
                               3.06 ns (run 035: 2,353, 2.77 ns)
Band density, after the tree   74.9% (run 035: 75.1%)                66%
Band density, final            76.4% (run 035: 76.6%)                66%
Idle power                     41.4% (13.74 of 33.18 mW; run 035:    15%
                               41.9%)
Scan flush                     pass, 8 chains
============================== ===================================== =======

``make pin-check`` passes on the pin order that ``make handoff`` wrote from
both final databases. Sign-off with ``--release`` on both layouts, each in
its own output folder, at commit d520e7b (the flow unchanged)::

   SIGNOFF FAIL misty_dc (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL misty_dc_b (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Detailed routing without the pass limit (trial)
-----------------------------------------------

``ROUTE_WITH_OVERFLOW=1`` stops detailed routing after three passes. To see
whether more passes would clear the route, ORFS's detailed-route step ran
again on the base's global route of this run, in a folder of its own, at
six threads and without the limit. The violations after each pass::

   pass   0        1       2       3       4       5       6       7       8
        137,386  95,336  93,124  70,784  61,811  58,635  57,086  55,778  54,895

The first three repeat the flow's run. From the sixth pass on each pass
removed about 2% of what was left, so the run was stopped during the tenth
pass (2 h 12 min): the violations lie where the global route's guides cross
the macros, which no number of passes clears. Not in the flow.

Result
------

Kept. The tree stage's door cut and the global route's met1 derate over the
rows take the global route's overflow down by 22% (base) and 24% (revision
B) and the router's violations by 2% and 43%, and every routing-driven
figure of sign-off (shorts, DRC, LVS, antenna) falls on both revisions. The
route still does not close: about 430 nets of the placer's own cut still
cross the CLUT column's west edge, against a strip and channel whose tracks
a few hundred nets fill, and the router still sends about 236 nets (revision
B) over the macros. Setup on the unfinished routes got worse, chiefly in
revision B, and the clock tree's placed skew rose by 0.11 ns (base); these
follow the detours and the smaller groups at the edge, and stay open with
their figures.

The scan chains' ends: the arrival-bin order puts them east of the CLUTs
for five chains in the base and four in revision B, and ``scan_out`` misses
the tester's budget in ``func`` on the unfinished routes. With placement
parasitics every ``scan_out`` path of revision B meets it (slack +0.07 to
+1.00 ns on this run's tree), so the misses come from the detoured routes.
A trial tree stage that ended each chain with the member of its last bin
nearest the chain's ``scan_out`` pin changed little (+0.04 to +1.00 ns;
chains 1, 4, 5 and 6 still end in the mixer, whose registers alone fill
their last bins) and is not in the flow.
