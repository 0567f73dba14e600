Run 033: the core clock's leaves in geometric levels, with a gate clone per register group
=========================================================================================

Run 032 found that three fixed leaf levels over a slice of about 540 x 536 um
are too long a reach for the 0.24 ns clock slew limit, and run 030 that one
inferred gate per return-buffer word must reach across the band, because the
word's registers are placed sliced by bit. Run 033 redraws the leaves below
the trunk's taps so that every level drives only its own part of the slice,
and gives an inferred gate a clone for each group of its registers. The
trials were taken on the placed databases of run 031 (the committed flow at
840dbf2 up to placement): the tree stage alone (``make -f flow/Makefile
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
