Run 030: the ungated banks through the second floorplan, and run 031's route with overflow
==========================================================================================

Run 030 took the RTL of run 028 (no flip-flop behind two clock gates, SRAM
clocks and capture registers on the ungated core clock) through the
committed flow of both revisions in an emptied build folder: synthesis,
the second floorplan with driver rows kept 30 um clear of the AXI channel,
placement and the drawn tree, with the clock leaves and inferred gates held
in the band. The base ran at eight threads and revision B at four. Global
route was judged by flow/scripts/route_estimate.tcl (50 iterations).
Run 031 then rebuilt the tree with bank leaves of at most 16 registers on
clkbuf_16 and went on with ``ROUTE_WITH_OVERFLOW=1``: global route with
overflow allowed (30 iterations), antenna repair, three passes of detailed
routing, fill and GDS, for sign-off's figures and the hand-off views.

Synthesis and outline
---------------------

Synthesis gave 46,105 cells and 397,037 um2 (run 028). The outline counts
them with scan flip-flops::

   outline: revision B core 2155.56 um wide (4686 sites), 84.64 um narrower than the base

and the floorplan check reads 41.86% (base, within one row of 0.23%) and
46.97% (revision B, within one site of 0.03%), both passing.

Tree and global route
---------------------

=================================== =============== ===============
Figure (flow, placement parasitics) Base            Revision B
=================================== =============== ===============
Band density after tree and repair  67.1%           70.9%
Cap                                 62%             66%
Core clock insertion, skew (ss)     5.46, 2.53 ns   5.32, 2.51 ns
Same, run 031's bank leaves                         5.17, 2.35 ns
Setup after the tree (run 031)      +0.02 ns        +0.09 ns
Hold buffers after the tree (031)   9               2,036
Global-route overflow (estimate)    21,466          21,346
Global-route overflow (run 031)     22,291          23,351
Signal nets across a macro          264             231
=================================== =============== ===============

Run 031's global route of the base, by layer::

   met1            188129        130736           69.49%             3 /  1 / 6670
   met2            194611        148473           76.29%             1 /  3 / 7387
   met3            211823        150424           71.01%             7 /  1 / 4356
   met4            128598         68965           53.63%             2 /  3 / 3341
   met5             30617         16552           54.06%             2 /  1 / 537

The RTL change brought the latest sinks to the return buffers' words and
the CLUT write queues, behind one inferred gate each: from the ungated
driver's L0 buffer through the gate and the bank's leaf takes about 2.4 ns,
because a bank's 40 or 64 registers spread over much of its slice. The
earliest sinks, the mixer's plane stages behind a plane-gate clone, arrive
at 2.8 ns.

Of the 292 nets that cross a macro in run 031's global route of the base,
250 have every pin in the band: they detour over the CLUTs (107) and over
the rows' macros next to the band, where met5 and the overflow are the
router's only way past the band's full tracks. The estimate's overflow over macro
tiles is 19,529 (base) and 18,505 (revision B). The driver rows took the write
buses out of the crossings (run 029, attempt 4), so the rest is the band's
own shortage of tracks for this netlist.

Detailed route
--------------

insert_decap stopped the first detailed-route start with "bad optional
access" after placing a decap cell outside the rows (DPL-0004 and
DPL-0033 on the retry), so decap insertion was dropped from
flow/scripts/detail_route_hooks.tcl; the static drop that sign-off judges
does not depend on it.

Three passes of detailed routing on the base (eight threads) left::

   [INFO DRT-0199]   Number of violations = 188816.
   [INFO DRT-0199]   Number of violations = 130346.
   [INFO DRT-0199]   Number of violations = 127770.

Whole sign-off of the base
--------------------------

The whole sign-off of run 031's base (both modes, ``--record``) gave::

   SIGNOFF OPEN misty_dc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

Its first run failed only on the pending row for tap distance, which no
longer fails: every cell is now within 15 um of a tap, beside the AXI
channel too. Against run 027's base:

================================= ============== ==============
Figure (sign-off)                 Run 027        Run 031
================================= ============== ==============
Router violations                 54,197         35,002
Shorts (routing check)            63,522         13,457
DRC violations                    88,601         32,311
Nets breaking an antenna rule     889            395
LVS shorts                        1,268          1,325
Setup, func, ss_100C_1v60         -5.71 ns       -5.95 ns
Hold, func, ss_100C_1v60                         -5.08 ns
Hold, func, ff_n40C_1v95          -0.76 ns       -1.69 ns
Port-register skew, clk_core, ss  1.90 ns        1.59 ns
Clock-pin slew at typical, worst  3.08 ns        3.55 ns
Pins over the slew limit (ss)     3,191          3,698
Static IR drop                    1.63%          1.24%
Cell area                         571,813 um2    542,721 um2
================================= ============== ==============

The setup miss is in the mixer's plane stages, on nets that the router
detoured. The hold misses go into the return buffers' words: their inferred
gates drive up to 1.7 pF on the detoured route (the worst capacitance miss),
so their clock arrives late against the arbiter's registers that launch the
data. ``scan_en`` is now buffered by the repair, and its slew is no longer
among the worst.

Own checks on the base
----------------------

With sign-off's extraction of run 031's base route:

============================== ===================================== =======
Check                          Figure                                Limit
============================== ===================================== =======
Clock insertion, skew (ss)     12.28 ns, 8.70 ns                     3.5, 0.6
Clock-tree slew (ss)           6,543 of 12,931 pins over, worst 8.41 ns 0.24 ns
Clock-tree slew, SRAM pins     0 of 16 over, worst 0.136 ns          0.24 ns
Band density, final            71.0%                                 62%
Idle power                     31.6% (8.97 of 28.40 mW)              15%
Scan flush                     pass
============================== ===================================== =======

The latest sinks are return-buffer words: one word's inferred gate drives
four clkbuf_16 leaves spread from x = 154 to 1,447 um, because the placer
spreads a word's 64 registers along the write bus and the read multiplexer,
and on the detoured route that gate's net reaches 1.7 pF. Each bit of a word
shares its write-data wire and its read multiplexer with the same bit of the
other words, so the placement is sliced by bit, not by word, and a gate per
word must reach across every slice. Gathering a word's registers would
lengthen those data wires instead; a gate per word and byte, or per slice,
would keep both short, which is a change to how synthesis infers the gates. In idle the clock
tree takes 5.7 of the 8.97 mW: the ungated part now reaches the 200 inferred
gates of the banks that run 028 moved to the ungated clock, the capture
registers and the SRAM clock pins, across the whole band. The netlist's idle
and workload runs report four hsync errors at h 1390 to 1393, as in run 027.

Revision B
----------

Revision B's first detailed-route start also stopped in insert_decap, and
its route started again after the base's (four threads)::

   [INFO DRT-0199]   Number of violations = 194871.
   [INFO DRT-0199]   Number of violations = 131487.
   [INFO DRT-0199]   Number of violations = 128776.

Its whole sign-off gave::

   SIGNOFF OPEN misty_dc_b (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ============== ==============
Figure                            Run 027 (B)    Run 031 (B)
================================= ============== ==============
Router violations                 50,543         33,738
Shorts (routing check)            56,932         14,694
DRC violations                    79,989         32,463
Nets breaking an antenna rule     1,190          366
LVS shorts                        1,166          1,382
Setup, func, ss_100C_1v60         -3.42 ns       -2.70 ns
Hold, func, ss / ff                    / -0.31   -4.67 / -1.50 ns
Port-register skew, clk_core, ss  2.29 ns        1.84 ns
Static IR drop                    2.52%          1.48%
Clock insertion, skew (own, ss)   11.14, 5.41 ns 11.71, 8.19 ns
Clock-tree slew over 0.24 ns (ss)                6,707 of 12,927
Idle power (own)                  23.4%          32.3% (8.98 of 27.77 mW)
Band density, final (own)         81.7% (west)   74.9%
Scan flush                        pass           pass
================================= ============== ==============

Nothing here was tried on a clean global route, and the route with
overflow is not a layout to hand off as finished: its views carry the
unfinished route's faults.

Run 032: a gate for each group of 16 registers, a trial after run 031
---------------------------------------------------------------------

On revision B's placement of run 030, the leaf script was changed to clone
each inferred gate into one sdlclkp_4 for each group of at most 16 of its
registers by place, each clone at its group's centre on an L1 buffer, in
place of the bank leaves (612 gates, 412 of them clones). With placement
parasitics the core clock gave 5.41 ns of insertion and 2.59 ns of skew at
ss_100C_1v60, against 5.17 and 2.35 ns with run 031's bank leaves, so the
change was not kept. The latest sinks moved to the CLUT write queues, whose
path then spent 0.72 ns in L0, 1.0 ns in L1 and 1.37 ns in the gate: with
three fixed levels over a slice of about 540 x 536 um, each level drives
eight loads spread over the slice, and no level is short enough for the
0.24 ns slew limit. A tree with more, shorter levels, balanced by the tree
builder within each slice, is the next attempt.

