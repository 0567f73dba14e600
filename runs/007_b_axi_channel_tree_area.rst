Run 007: revision B with an empty AXI channel, and the tree's area
==================================================================

The tap script now removes the AXI channel's rows and taps
(flow/scripts/tapcell.tcl), so the placer puts nothing there and the port
buffers sit in the north channel beside the pins. A plain placement
blockage had left the channel's taps outside any row (DPL-0004 on 385 taps).
Everything else is as in run 003.

================================ ============== ==============
Figure (revision B, placed)      Run 003        Run 007
================================ ============== ==============
Cell area                        425,534 um2    432,525 um2
clk_core WNS, ideal clocks       +1.809 ns      +0.142 ns
AXI channel                      55.1%          0.2%
AXI channel mouth                73.2%          42.7%
Band west of the CLUTs           62.1%          67.8%
South channel                    18.3%          38.7%
Global-route overflow            40,295         47,629
================================ ============== ==============

The cells that left the AXI channel went into the band and the south
channel, and the overflow rose (met1 20,992, met2 18,154, met3 3,770, met4
4,091, met5 622). With the lowest layer adjustments (0.15, 0.15, 0, 0, 0)
the same placement still overflows by 25,809 (met1 9,147, met2 13,142, met3
1,349, met4 1,919, met5 252), and 20,528 of that lies on tiles over the
macros, against 54 in the band west of the CLUTs. The nets with most tiles
over the macros are the clock nets, which have no tree at this stage
(clk_core on 278 tiles, clk_pix on 243, gated plane clocks), so a global
route of the placement alone overstates the overflow.

Overflow by region (flow/scripts/route_estimate.tcl, with the flow's
adjustments, placement without a tree). The congestion report lists at most
20,000 markers, so these sums are lower bounds:

============================== ========= =========
Region                         Run 003   Run 007
============================== ========= =========
AXI channel                    52        3
AXI channel mouth              1         0
Strip above the CLUTs          560       483
Strip below the CLUTs          444       413
Over the north row             9,909     9,689
Over the CLUTs                 5,657     5,165
Over the south row             7,292     9,410
============================== ========= =========

The clock tree was then built on this placement in three ways. The tree
builder uses clkbuf_16 alone and 995 dummy loads for balancing:

================================ ============ ============ ============ ============
Tree (revision B)                Cell area    Band west    Setup WNS    Hold WNS
================================ ============ ============ ============ ============
trunk (flow/scripts/clock_trunk) 494,270 um2  78.6%        -0.472 ns    +0.148 ns
stock                            506,316 um2  80.5%        -2.234 ns    +0.079 ns
stock without dummy loads        494,933 um2  78.5%        -0.608 ns    +0.129 ns
================================ ============ ============ ============ ============

The stock tree held 1,628 clkbuf_16 (40,739 um2), 995 dummy loads
(11,796 um2) and 137 delay buffers (3,428 um2). Without the dummy loads its
insertion at the slow corner was 8.173 ns and its skew 2.267 ns. The flow
now builds trees without dummy loads. The band west of the CLUTs reaches
78% after the tree and repair, against the 68% that routes on sky130hd,
which is the density that the design review feared (DR-8).

A global-route estimate of the database with the stock tree (without dummy
loads) did not converge. Each round of 50 iterations ended by relaxing the
clock nets' non-default rules and starting again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_pix
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_clut1\/_1144_

It was stopped after 42 minutes and 313 iterations, with the flow's
adjustments and with the lowest ones alike, so there is no overflow figure
for B after the tree. The next step is an estimate with the clock nets'
non-default rules removed before routing, to get that figure in one round.
