Run 006: base revision through the tree to global routing
=========================================================

The base revision was placed with the floorplan of run 003 (no partial
blockages), built its clock with the drawn trunk (flow/scripts/clock_trunk.tcl,
trunk ending at one centre point) and went on to the flow's global route,
which repairs design and timing on global-route parasitics. The netlist was
synthesized again from the current RTL, so the outline moved with it::

   outline: 398497 um2 of cells, 2088656 um2 of macros, core 2240.20 x 1357.28 um (499 rows), 41.9% of the core less macros
   outline: revision B core 2163.84 um wide (4704 sites), 76.36 um narrower than the base

=================================== =============== ===============
Figure (base)                       Placement       Tree and repair
=================================== =============== ===============
Cell area                           431,182 um2     495,326 um2
clk_core WNS (ideal / propagated)   +1.734 ns       +0.198 ns
Hold WNS (0.15 ns margin)                           +0.150 ns
Insertion, ss_100C_1v60, late                       6.390 ns
Skew, ss_100C_1v60, late                            4.479 ns
Insertion, ff_n40C_1v95, late                       2.504 ns
Band west of the CLUTs              58.8%           67.8%
AXI channel                         39.5%           57.2%
=================================== =============== ===============

Timing figures are the flow's, with parasitics estimated from the placement.
The tree added 64,000 um2, most of it clock buffers and the tree builder's
dummy loads (see run 007).

The global route did not converge. After 30 extra iterations it relaxed the
clock nets' non-default rules and started another 30, four times over::

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_plane1

It was stopped after 27 minutes. Its report at iteration 25 holds 20,000
markers (the report's limit) with 28,001 overflow, 24,195 of it on tiles
over the macros. Detailed routing, fill and GDS were not run for this reason.
