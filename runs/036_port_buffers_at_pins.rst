Run 036: port buffers brought back beside their pins (not kept)
===============================================================

Run 035's hand-off model of the base gave ``rst_pix_n`` 1.0 pF of input
capacitance (run 034: 1.0046 pF at ss_100C_1v60), and sign-off's new
recovery miss in func ran through the same wire: the placer had pulled the
port's buffer 1,689 um from its pin on the east edge, toward the pixel
domain's reset synchronizers in the west part of the band. On run 035's base
84 of 239 ports had a cell more than 100 um from the pin (``rst_pix_n``
1,689 um, ``axi_arready`` 1,194, ``axi_arvalid`` 1,180, ``axi_rlast`` 955,
``rst_core_n`` 720).

Change (commit 2a167d2)
-----------------------

flow/scripts/port_buffers.tcl, in the tree stage's hook after the scan
order and before the repair, moved each port's single buffer to the band's
edge nearest its pin (the AXI channel's mouth for the north pins, since the
channel has no rows), for detailed placement to legalize. On run 035's
placed base (own trial, placement parasitics)::

   port_buffers: 115 port buffers moved to the band's edge beside their pins, 121 already there, 0 ports without a single buffer:

Every port but the AXI ports at the channel's mouth (about 500 um, the
channel's length) then had its cells within 100 um of the pin, and the
functional setup slack after the tree went from +0.019 to +0.106 ns.

The base (eight threads)
------------------------

Global route ended with 16,810 overflow (run 035: 17,112), and three passes
of detailed routing left 159,663, 111,026 and 107,589 violations (run 035:
152,599, 108,467 and 104,033). Whole sign-off at commit 2a167d2::

   SIGNOFF OPEN misty_dc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ================== ==================
Figure (sign-off, base)           Run 035            Run 036
================================= ================== ==================
Router violations                 19,615             34,344
Shorts (routing check)            11,826             14,246
DRC violations                    26,836             26,378
Nets breaking an antenna rule     402                372
LVS shorts                        1,458              1,341
Setup, func, ss_100C_1v60         -2.55 ns (909)     -8.24 ns (751)
Hold, func, ss_100C_1v60          -0.18 ns (2)       -0.43 ns (6)
Recovery, func, ss_100C_1v60      -1.97 ns (6)       -2.53 ns (4)
Hold, shift, ss_100C_1v60         -0.69 ns (6)       -0.60 ns (10)
Clock-pin slew at typical         1.73 ns, 1,849     1.98 ns, 1,977
                                  over               over
Pins over the slew limit (ss)     3,428              3,953
Cell area                         555,027 um2        556,107 um2
================================= ================== ==================

The largest input capacitances of the hand-off model (ss_100C_1v60) became
``axi_arready`` 0.70 pF, ``axi_rid[0]`` 0.68 pF, ``axi_rdata[10]`` 0.15 pF
and ``rst_core_n`` 0.13 pF, with ``rst_pix_n`` at 0.007 pF. The own clock
check with extraction read 6.68 and 2.67 ns (run 035: 6.17 and 2.37 ns) on
the same tree (3.94 and 0.84 ns placed), and idle power 41.8% (14.62 of
35.02 mW).

Why it is not kept
------------------

It did not reach its aim. The recovery path from ``rst_pix_n`` still fails,
because the long wire now runs behind the buffer to the synchronizers and is
detoured as before; the AXI pins' capacitance rose where their wires through
the AXI channel, which overflows, were detoured; and the route, judged by
sign-off, came out worse on most counts. The global-route figures (16,810
against 17,112) are within what the unfinished routes vary by, so the
layout gives no reason to keep the change either. The flow went back to run
035's tree stage (commit ad20982's scripts), and revision B's run with the
change was stopped in detailed routing (global route: 19,802 overflow,
against 20,508 in run 035). The pin capacitance of ``rst_pix_n`` stays open
in the integration notes. The wire from a port to the cells it serves must
be buffered along its length, or those cells placed near the pin, and that
needs a route without overflow to be judged.
