Run 033: the core clock's leaves in geometric levels, with a gate clone per register group
==========================================================================================

Run 032 found that three fixed leaf levels over a slice of about 540 x 536 um
are too long a reach for the 0.24 ns clock slew limit, and run 030 that one
inferred gate per return-buffer word must reach across the band, because the
word's registers are placed sliced by bit. Run 033 redraws the leaves below
the trunk's taps so that every level drives only its own part of the slice,
and gives an inferred gate a clone for each group of its registers. The
trials were taken on the placed databases that run 030 made and run 031
used: the tree stage alone (``make -f flow/Makefile
flow-do-cts``) in a build folder of their own, revision B at four threads and
the base at eight, and the project's clock check on the tree's database with
parasitics estimated from the placement, at ss_100C_1v60 with the SDC's late
derate.

How each stage was read
-----------------------

Each trial's latest and earliest sinks were traced back to the pin, stage by
stage, with each driver's fanout, the half perimeter of its net and its
output's arrival and slew (placement parasitics, slow corner). The first
trial's latest sink, in revision B::

   clock_trunk_pin        clkbuf_16  fan   1 hpwl    451 arr 0.392 slew 0.181
   clock_trunk_mouth      clkbuf_16  fan   2 hpwl   1120 arr 0.950 slew 0.397
   clock_trunk_half1      clkbuf_16  fan   6 hpwl    684 arr 1.543 slew 0.290
   clock_ungated2_a       clkbuf_16  fan   1 hpwl     14 arr 1.869 slew 0.056
   clock_ungated2         clkbuf_16  fan   1 hpwl     14 arr 2.082 slew 0.056
   ..._l0_1               clkbuf_16  fan   1 hpwl     76 arr 2.316 slew 0.074
   ..._l1_1               clkbuf_16  fan   7 hpwl    457 arr 2.713 slew 0.257
   ..._l2_1               clkbuf_16  fan   8 hpwl   1526 arr 3.442 slew 0.592
   u_clut1/_2366__c1      sdlclkp_4  fan  17 hpwl   1600 arr 5.204 slew 1.761

A group cut by count alone still spread over 1,600 um, so groups are now cut
until they also fit a square (150 um for a leaf). A sdlclkp_4 gave 0.42 to
0.54 ns of slew on 16 to 24 registers within 150 to 200 um, so a gate now
drives only a clkbuf_16 beside it, and the gate takes the place of an L2
buffer. In the base the latest sink was a scan lockup latch left where the
chain's stitching had put it, while its clock came from a gate clone 1,977 um
away; scan reordering now moves the latch beside the flip-flop whose clock it
takes.

Trials
------

====== ========================================================= ============= =============
Trial  Change                                                    B: insertion, Base
                                                                 skew (ns)
====== ========================================================= ============= =============
031    three fixed levels, one gate per bank with bank leaves    5.17, 2.35
1      four levels, L0 beside the driver, gate clones per 24     5.31, 2.28    5.48, 2.34
       registers by count
2      groups also cut by span (leaf and gate 150 um, L2 300 um) 4.70, 1.67    4.67, 1.55
3      gates per 16 registers within 100 um, L0 at most 4        3.99, 0.97    4.68, 1.56
       loads, L1 within 400 um, one-stage ungated driver
4      a clkbuf_16 beside each gate for at most 32 registers     3.83, 0.87    4.02, 0.99
       within 200 um, gates at L2; lockup latches moved
5      clkbuf_16 leaves, L0 at most 6 loads, L1 within 300 um,   3.81, 0.80    3.89, 0.76
       half buffers midway between their slices' drivers
6      as 5, with gates per 24 registers within 180 um, and each  4.08, 1.08
       L0, L1, L2 and leaf buffer sized by its estimated load
       (clkbuf_4 to 0.025 pF, clkbuf_8 to 0.05 pF)
====== ========================================================= ============= =============

Trial 6 (three threads) made the SRAM clock pins' branches the latest, at
4.08 ns, and left the earliest sinks where they were, so it was not kept: it
sized each buffer at its group's centre, before the buffer was placed in the
band, so a branch to an SRAM clock pin beyond a macro got a clkbuf_4 for a
long wire. At the slow corner a clkbuf_4 to clkbuf_16 all take 0.19 to
0.23 ns on a light load (the Liberty tables at 0.08 ns of input slew), so
sizing down does not slow the light branches enough to balance them.
Trial 5 was committed (e47590c). Its latest sinks in revision B are the
registers behind a gate leaf of 32 registers (slew 0.251 ns), its earliest
the mixer's plane stages at the end of a chain of lightly loaded buffers
(3.01 ns). The trunk takes 1.54 to 1.62 ns to the half buffers' outputs, so
the four leaf levels and a gate or driver have about 1.9 ns left within the
3.5 ns limit, against 2.2 ns taken.

Cost
----

Idle power
~~~~~~~~~~

The idle and full-load runs of scripts/idle_power.sh on the tree's database
(placement parasitics, typical corner) give the cost in idle:

=============================== ============= =============== =================
Tree                            Base          Revision B      Clock cells, idle
=============================== ============= =============== =================
run 031's (bank leaves)         25.6%,                        clkbuf 2.1 mW,
                                5.28 mW                       gates 0.48 mW (base)
trial 5 (committed)             40.6%,        41.2%,          clkbuf_16 6.93 mW,
                                11.95 mW      11.56 mW        clones 1.67 mW (base)
trial 7: trial 5 with each      (not run)     36.8%,          clkbuf 4.49 mW,
buffer sized for its load where               9.16 mW         clones 1.53 mW (B)
it stands
=============================== ============= =============== =================

In idle the ungated tree must now reach every gate clone across the band,
and each clone's clock pin toggles (about 2.3 uW each): the clones and the
ungated buffers that feed them take 6 to 8.6 mW, against 2.6 mW for run 031's
tree, whose 200 gates sat at their banks' centres with the bank leaves behind
them. Trial 7 (three threads) sized every buffer by its pins' capacitance and
the half perimeter of its net once placed (clkbuf_2 to 0.02 pF, clkbuf_4 to
0.035 pF, clkbuf_8 to 0.055 pF, clkbuf_16 above). It gave 3.86 ns of
insertion and 1.00 ns of skew on revision B, 8,800 um2 less clock-buffer
area and 2.4 mW less in idle. It was not taken into run 033's layouts, which
had started from trial 5.

Area
~~~~

The 200 inferred gates of the core clock got 649 clones, each with a
clkbuf_16 beside it. Cell area after the tree and repair, revision B:

=================== =========== ===========
Cells               Run 031     Run 033
=================== =========== ===========
clock buffers        19,266 um2  34,771 um2
clock gates           4,885 um2  19,501 um2
hold buffers         20,543 um2   7,968 um2
delay cells             911 um2      70 um2
all cells           536,490 um2 555,567 um2
=================== =========== ===========

Hold repair after the tree inserted 796 buffers against 1,945, and the
worst hold slack left after it was -0.171 ns (flow, placement parasitics).
The band after the tree and repair holds 75.7% (B) and 72.1% (base) of its
free area in cells, against 70.9% and 67.1% in run 030, and every square but
18 (B) and 14 (base) is over its cap.

The global-route estimate (flow/scripts/route_estimate.tcl, 50 iterations)
fell all the same, because the tree's own wires are shorter:

============================ ============ ============
Estimate                     Revision B   Base
============================ ============ ============
overflow, run 030            21,346       21,466
overflow, run 033            18,042       16,186
over macro tiles, run 033    16,866       14,903
signal nets across a macro   243          232
wire length, run 033         4,612,104 um
============================ ============ ============

Revision B's estimate by layer::

   met2            172783        143179           82.87%             1 /  4 / 7467
   met3            189734        133240           70.22%             5 /  1 / 1390
   met4            114379         60735           53.10%             1 /  4 / 2641
   met5             27077         13443           49.65%             2 /  0 / 197
   Total           665885        469150           70.46%            13 / 10 / 18042

Layouts of run 033
------------------

Trial 5 went through the committed flow (e47590c) of both revisions with
``ROUTE_WITH_OVERFLOW=1``, the base at eight threads and revision B at four,
from run 030's placements, which run 031 used too: the tree, global route with overflow allowed (30
iterations), antenna repair, three passes of detailed routing, fill and GDS.
The global route by layer, base then revision B::

   met1            186459        126199           67.68%             4 /  1 / 5514
   met2            194611        145658           74.85%             1 /  3 / 6916
   met3            211823        141720           66.90%             5 /  1 / 2015
   met4            128598         64333           50.03%             1 /  2 / 2612
   met5             30617         15446           50.45%             2 /  1 / 453
   Total           752108        493356           65.60%            13 /  8 / 17510

   met1            161912        118128           72.96%             4 /  1 / 6002
   met2            172783        142136           82.26%             1 /  5 / 7386
   met3            189734        134707           71.00%             5 /  1 / 1810
   met4            114379         65539           57.30%             1 /  3 / 3226
   met5             27077         14035           51.83%             2 /  0 / 238
   Total           665885        474545           71.27%            13 / 10 / 18662

Detailed routing (three passes)::

   base          161252   110512   107293    (run 031: 188816 130346 127770)
   revision B    172226   123326   122289    (run 031: 194871 131487 128776)

Whole sign-off of the base (commit a23e112, both modes, ``--record``)::

   SIGNOFF OPEN misty_dc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ============== ==============
Figure (sign-off, base)           Run 031        Run 033
================================= ============== ==============
Router violations                 35,002         19,409
DRC violations                    32,311         27,446
Nets breaking an antenna rule     395            392
LVS shorts                        1,325          1,400
Setup, func, ss_100C_1v60         -5.95 ns       -5.65 ns (793 endpoints)
Hold, func, ss_100C_1v60          -5.08 ns       -0.38 ns (7 endpoints)
Hold, func, ff_n40C_1v95          -1.69 ns       -0.30 ns (13 endpoints)
Hold, shift, ss_100C_1v60                        -1.91 ns (239 endpoints)
Removal, shift, ss_100C_1v60                     -2.73 ns (45 endpoints)
Port-register skew                1.59 ns, open  passes
Clock-pin slew at typical         3.55 ns,       1.44 ns,
                                  4,807 over     1,805 of 10,864 over
Pins over the slew limit (ss)     3,698          3,479
Pins over their capacitance (ss)  429            375
Static IR drop                    1.24%          1.39%
Cell area                         542,721 um2    562,675 um2
================================= ============== ==============

The setup miss is still the detoured route (a mixer register to a line
buffer's chip select). The hold misses in func are gone but for 7 to 13
endpoints in the mixer's plane stages. In shift, where sign-off times the
three clocks as one group, clk_apb's registers see their clock about 2.5 ns
before the core clock's (mean arrivals 1.67 and 4.16 ns at ss_100C_1v60), so
the paths from the APB domain into the core miss hold and the core's reset
synchronizers miss removal against ``rst_apb_n``: the clk_apb and clk_pix
trees were not brought to the core clock's insertion, as the specification
asks. flow/scripts/clock_balance.tcl does that after the tree (run 034).

Own checks on the base, with sign-off's extraction:

============================== ===================================== =======
Check                          Figure                                Limit
============================== ===================================== =======
Clock insertion, skew (ss)     6.08 ns, 2.10 ns (run 031: 12.28,     3.5, 0.6
                               8.70)
Clock-tree slew (ss)           2,291 of 15,701 pins over, worst      0.24 ns
                               2.12 ns (run 031: 6,543 of 12,931,
                               8.41 ns)
Band density, after the tree   72.1% (run 030: 67.1%)                62%
Band density, final            73.5% (run 031: 71.0%)                62%
Idle power                     43.6% (16.75 of 38.44 mW; run 031:    15%
                               31.6%)
Scan flush                     pass
============================== ===================================== =======

Whole sign-off of revision B (commit e63e499, whose flow changes touch only
the tree stage and so not run 033's layout, which the flow at e47590c made)::

   SIGNOFF OPEN misty_dc_b (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ============== ==============
Figure (sign-off, revision B)     Run 031        Run 033
================================= ============== ==============
Router violations                 33,738         35,033
DRC violations                    32,463         30,013
Nets breaking an antenna rule     366            413
LVS shorts                        1,382          1,315
Setup, func, ss_100C_1v60         -2.70 ns (861) -6.18 ns (180 endpoints)
Hold, func, ss_100C_1v60          -4.67 ns       -0.20 ns (4 endpoints)
Hold, func, ff_n40C_1v95          -1.50 ns       -0.10 ns (7 endpoints)
Hold, shift, ss_100C_1v60                        -1.97 ns (232 endpoints)
Removal, shift, ss_100C_1v60                     -2.42 ns (43 endpoints)
Port-register skew, clk_core      1.84 ns, open  passes
Port-register skew, clk_pix       1.15 ns        1.18 ns (pix_de at 4.95 ns
                                                 against a mean of 3.77 ns)
Clock-pin slew at typical         3.49 ns        2.11 ns, 1,606 of 10,862 over
Pins over the slew limit (ss)     3,846          3,576
Static IR drop                    1.48%          1.65%
Cell area                         538,655 um2    556,629 um2
================================= ============== ==============

Revision B's worst setup path is now a decoder register to a north macro's
write data, 180 endpoints against 861: the route to the write edges detours.
The hold misses that remain in func start at a scan input and end on a
return-buffer word's scan input. The clk_pix port registers (the timing
generator's outputs) spread by 1.18 ns, because the tree builder's clk_pix
tree reaches them over the detoured route.

Own checks on revision B, with sign-off's extraction:

============================== ===================================== =======
Check                          Figure                                Limit
============================== ===================================== =======
Clock insertion, skew (ss)     4.75 ns, 0.95 ns (run 031: 11.71,     3.5, 0.6
                               8.19)
Clock-tree slew (ss)           2,216 of 15,403 pins over, worst      0.24 ns
                               3.07 ns (run 031: 6,707 of 12,927)
Band density, after the tree   75.7% (run 030: 70.9%)                66%
Band density, final            77.3% (run 031: 74.9%)                66%
Idle power                     44.6% (16.55 of 37.06 mW; run 031:    15%
                               32.3%)
Scan flush                     pass
============================== ===================================== =======

The core clock's tree now holds its shape through the unfinished route:
with extraction the latest sink arrives 0.9 ns (B) and 2.2 ns (base) after
the placed figure, where run 031's arrived 6.5 ns after it.

Probes of the global route
--------------------------

Two probes looked for the cause of the overflow that remains; neither
changed the flow.

Nets whose pins lie on both sides of a vertical cut through the core (pins'
x only), on revision B placed with run 031's tree::

   x =   500 um   1,242 nets
   x =   977 um     857 nets   (CLUT 0's west edge)
   x = 1,200 um     642 nets
   x = 1,465 um     536 nets
   x = 1,945 um     354 nets   (CLUT 1's east edge)

and on the base placed with trial 5's tree, at x = 1,200 um: 106 nets of line
buffer 0 (68 of them in the band, the rest its write bus in the north edge
channel), 98 of line buffer 1 (53 in the band) and 68 of pixel buffer 0.

At x = 1,200 um the cut crosses CLUT 0, so these nets must pass through the
strip above the CLUTs, the CLUT channel under them, or over a macro on met5.
The line buffers' nets in the band are their read data: each macro's 32
captured bits run along the band's top or bottom edge to one three-way
multiplexer, which the placer puts near x = 1,250 um, and on to the mixer
east of the CLUTs.

Closing met5 over every macro to signal routing (an obstruction over each
macro's box in flow/scripts/route_estimate.tcl, 50 iterations) gave 16,319
overflow against 16,186 without it, 238 nets across a macro against 232: the
nets that detour do so on met1 and met2 tiles without capacity, not on met5,
so the shortage lies in the band's own tracks.
