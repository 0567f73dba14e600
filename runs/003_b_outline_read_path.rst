Run 003: revision B at 47%, read path in the edge channels
==========================================================

Revision B's width now follows from the synthesized area in the same way as
the base height (flow/scripts/outline.tcl). The script keeps B's width in the
database, where every later stage and the floorplan check read it::

   outline: 398189 um2 of cells, 2088656 um2 of macros, core 2163.38 x 1357.28 um (499 rows), 47.0% of the core less macros
   outline: revision B core 2163.38 um wide (4703 sites), 76.82 um narrower than the base

The north row's third macro is flush with B's east edge, so the gap in front
of it takes the 23.92 um that B leaves, in place of an 11 um gap and a 12 um
strip beside the edge. Rows shorter than 14 um, which would get no tap, are
removed by the tap script.

The capture registers and the line buffers' read select are placed by
flow/scripts/read_path.tcl before global placement: each capture register on
the two channel rows beside its dout1 pin, and each plane's 144 select cells
in a block over the north row's gap (plane 0) or at the south row's east end
(plane 1). Regions for them had stalled global placement, because it handles
boxes of two rows badly (GPL-0302 for every region, then GPL-0307). The cells
are now held fixed through global placement and released before
legalization. Global routing uses per-layer adjustments (0.45, 0.35, 0.10,
0.10, 0.0 on met1 to met5) set only before global routing.

================================ ============== ==============
Figure (revision B, placed)      Run 002        Run 003
================================ ============== ==============
Core width                       2,173.04 um    2,163.38 um
Starting utilization             46.25%         47.0%
clk_core WNS, ideal clocks       +0.340 ns      +1.809 ns
Cell area after placement        428,711 um2    425,534 um2
Cells in the north channel       3,403 um2      15,693 um2
Cells in the AXI channel         10,155 um2     20,232 um2
Global-route overflow            31,389         40,295
================================ ============== ==============

The overflow figures use different layer adjustments, so they are not
comparable layer by layer (run 003: met1 16,474, met2 16,754, met3 3,154,
met4 3,534, met5 379). In both, nearly all overflow lies on tiles over the
macros, where met1 to met4 have no capacity. The markers of run 003 by
region (flow/scripts/route_estimate.tcl) put 9,909 over the north row, 7,292
over the south row and 5,657 over the CLUTs, against 560 and 444 in the
strips above and below the CLUTs and 1 at the AXI channel's mouth.

The nets on those tiles are AXI nets (axi_araddr, axi_arlen, axi_rdata),
the write bus of plane 0 and mixer nets. The placer had filled the AXI
channel to 55% and put mixer cells into the north channel beside the read
select, so the channel and the gap ran out of vertical tracks and the router
took the rest across the macros. The next run keeps the channels for wires
with partial placement blockages.
