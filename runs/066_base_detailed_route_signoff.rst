Run 066: the base's detailed route of run 063's placement, through sign-off
==========================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 94db75c, base at eight
threads and revision B at four, started at 20:19 on the project's build
folder, which held run 064's base through global routing (run 063's
placement, with the base's band east of revision B's edge blocked during
global placement) and run 060's revision B. Only the base's detailed
route and later stages ran (``make -n flow-final`` had said so); revision
B's flow stages were up to date, and its sign-off and hand-off ran again on
run 060's databases. Two trials on copies of revision B (runs 067 and 068)
ran beside it in a build folder of their own.

Revision B
----------

The sign-off of revision B gave run 060's figures again: the 14 figures
that ``--record`` writes to ``runs/signoff.csv`` for revision B are
unchanged, and the non-passing items read as in run 060 (73 router
violations, 7 shorts, 7 DRC, 219 antenna nets, 3 LVS shorts, setup
-0.720 ns at 70 endpoints). Its own checks gave run 060's figures too
(clock 4.59 / 1.15 ns, 1,960 clock-tree pins over 0.24 ns, density 73.9% /
76.1%, idle 40.8%).

The base's detailed route
-------------------------

First global route (run 064's stage, not run again): 580 overflow.

============================ =============================================== ===============================================
Passes                       this run                                        run 060 (1,103 overflow)
============================ =============================================== ===============================================
1 to 5                       45,497 / 21,913 / 21,143 / 8,387 / 4,279        52,112 / 22,969 / 21,776 / 8,913 / 5,078
6 to 10                      2,800 / 1,909 / 1,591 / 1,520 / 1,163           3,879 / 3,179 / 2,894 / 2,748 / 2,476
11 to 15                     762 / 466 / 428 / 392 / 370                     2,033 / 1,713 / 1,526 / 1,327 / 1,279
16 to 20                     366 / 313 / 494 / 213 / 133                     stopped
elapsed                      2 h 35 min                                      stopped at 3 h 41 min
============================ =============================================== ===============================================

Sign-off of the base (run 057 in brackets)
------------------------------------------

``signoff run signoff/misty_dc.toml -D variant=base --record``: SIGNOFF
OPEN, 22 passed; routing, antenna, drc, lvs, slack, clocks and electrical
open.

======================================= ================================= =================================
Figure                                  Run 066                           Run 057
======================================= ================================= =================================
router violations (shorts)              127 (20)                          1,462 (59)
DRC of the kit's deck                   18: m1.2 7, m2.2 5, m5.2 6        500
LVS shorts; wires touching an SRAM's    9; 1                              5; 1,513
inner layer
antenna nets                            218                               222
func setup, ss_100C_1v60                -1.643 ns, 119 endpoints,         -1.297 ns, 41 endpoints
                                        29.5 ns in all
outputs, func, ss                       -1.151 ns at scan_out[7], 5 of    -1.50 ns, 7
                                        107
func removal, ss / tt / ff              -0.389 / -0.308 / -0.139 ns, 1   passes
                                        endpoint
func hold, ss / tt / ff                 -0.179 / -0.140 / -0.108 ns, 3    -0.20 / .. / -0.11 ns
shift hold, ss / tt / ff                -0.659 / -0.534 / -0.311 ns       -0.45 ns at ss, 8
                                        (6 / 10 / 9 endpoints)
shift removal, ss / tt / ff             -0.195 / -0.152 / -0.024 ns, 1    -0.30 ns at ss, 14
port registers, func ss, clk_core       0.63 ns, 3 of 126                 0.58 ns, 1 of 126
port registers, func ss, clk_pix        0.64 ns, 11 of 27                 1.16 ns
port registers, shift ss, clk_pix       1.55 ns, 1 of 205 (1.2 allowed)   ..
clock-pin slew at typical               1.88 ns, 1,660 of 10,864 pins     2.26 ns, 1,383
pins over the slew / capacitance limit  2,044 / 157 (ss), 283 / 17 (tt),  2,508 / 195 (ss)
                                        199 / 5 (ff)
static drop, worse rail                 1.68% (30.2 mV, VSS)              1.68%
wire length                             2,887,080 um                      3,063,680 um
cell area                               550,453 um2                       555,344 um2
======================================= ================================= =================================

(.. : not in run 057's record.)

Own checks of the base (run 057 in brackets): clock insertion and skew 4.61
/ 1.12 ns at ss_100C_1v60 with the late derate, in func and shift (5.37 /
1.59), latest sink an SRAM clock pin of line buffer 1 and CLUT 1's write
queue, earliest CLUT 1's read registers at 3.49 ns; clock-tree slew 2,075
of 14,857 pins over 0.24 ns at ss, worst 2.72 ns (1,719, 3.26 ns); band
density 69.8% after the tree and 71.8% on the final layout (70.1%), 79 of
102 squares over 62%; idle power 41.3% of full load (12.97 of 31.42 mW;
40.8%), with the four ``pix_hsync`` errors at h = 1,390 to 1,393 in the
netlist's workload run that every run since 027 shows; floorplan check,
reset X-check, pin check and scan flush pass. ``make signoff`` ends with
``own-checks: FAIL`` on density, clock insertion, clock-tree slew and idle
power of both revisions.

Reading
-------

Run 063's placement took the base's route from a plateau near 1,300
router violations to 133 after twenty passes, and sign-off's router
violations from 1,462 to 127, DRC from 500 to 18 and the wires touching an
SRAM's inner layer from 1,513 to 1. What is left lies in two places: at
the AXI channel's mouth and the band's top edge (x 680 to 790 um, y 965 to
999 um: plane 0's pixel buffer against clock-gate leaf nets, line buffer
0's write address and write data), where the final density map has its
fullest square (95.0% at 715 to 815 um), and across the first north macro
(``net356``, ``net360``: AXI input nets to the fetch arbiter's beat
registers, the kind of net that revision B's last violations are on).

Setup is worse than run 057's: the worst path is in the pixel clock's
domain, from ``u_timing_gen/run`` to the output FIFO's read pointer
(``read_binary[5]``), through nine repair buffers (``place*`` and
``wire*``) that carry it across the band, with the capturing register's
clock 1.50 ns in slew at the end of a ``clk_pix`` leaf (``clkbuf_8`` with
556 fF). The new func removal miss is on the same register,
``u_timing_gen/locked``, from the pixel link's reset synchronizer. The
``clk_pix`` and ``clk_apb`` trees are the tree builder's (the core clock's
is drawn); their leaves drive up to 610 fF in both revisions, which gives
most of the clock-pin slew misses and the ``clk_pix`` port-register skew.
Read from the base's final database (a script that lists every clock net by
the half perimeter of its pins' box; not committed), the six leaf nets of
``clk_pix``'s register tree (``clknet_3_*_0_clk_pix_regs``, each a
``clkbuf_8`` with 9 to 23 pins) span 1,310 to 1,596 um, and the net from
``clk_pix``'s root buffer 2,441 um, while the longest leaf of the drawn core
tree spans 1,218 um and the others 600 um or less: the pixel domain's
registers lie across the whole band, from the timing generator in its west
part to the pixel pins on the east edge, and the tree builder's clusters
follow them. The next step for these misses is to draw ``clk_pix``'s
leaves as the core clock's are drawn, cut by place with a limit on each
group's span, or to keep the pixel domain's registers together.

Not done
--------

No ECO round ran on this route.
