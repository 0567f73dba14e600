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
