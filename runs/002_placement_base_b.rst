Run 002: placement of both revisions
====================================

The sized RTL (46,241 cells, 398,117 um2) was placed in both outlines. The
outline script sets the core height from the synthesized area at 42%, which
gave a core of 2,240.20 x 1,357.28 um. Revision B took the planned strip of
67 um.

Global placement at the stock target density of 0.60 stalled at 19.5%
overflow with about 18,000 cells still over the macros. At 0.70 it converged
with 350 to 415 cells of overflow, and that density was kept.

================================ ============== ============
Figure (ss_100C_1v60, ideal)     Base           Revision B
================================ ============== ============
Starting utilization (cells)     41.82%         46.25%
Sign-off utilisation_pct         82.9%          85.4%
clk_core WNS, global placement   -5.000 ns      -5.228 ns
clk_core WNS, detailed placement +0.264 ns      +0.340 ns
clk_apb WNS, detailed placement  +8.791 ns      +8.665 ns
clk_pix WNS, detailed placement  +2.405 ns      +2.602 ns
Band west of the CLUTs, density  64.0%          66.7%
AXI pins inside their window     110 of 110     110 of 110
================================ ============== ============

The global-placement misses were unbuffered long nets, such as an a21oi_1
driving 0.29 pF into a line-buffer ``csb1``. Repair removed them.

A global route of placed revision B, with no clock tree and the stock layer
adjustment, ended with 31,389 overflow::

   met1 10,610  met2 13,062  met3 2,374  met4 4,694  met5 649

The markers lie on tiles over the macro rows and the CLUT block. The SRAMs
block met1 to met4 and met5 runs horizontally, so vertical nets can cross a
row only through its gaps. The 96 read-data nets per plane from the capture
registers in the edge channels to the mixer in the band cannot pass the
11 um gaps. Revision B's utilization also misses its 47% target with the
67 um strip. Both are the next runs' work.
