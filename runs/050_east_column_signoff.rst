Run 050: the east column at 110 um, both revisions through sign-off
===================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 441ef40, in the project's
build folder, base at eight threads and revision B at four, started at
13:44 and ended with the own checks at 15:56 (2 h 12 min) (synthesis kept from run 042,
every later stage redone). Against run 048 (commit 67dece4) the flow has one
change: the east column is 110 um wide in place of 210 um, so the CLUTs stand
100 um further east in both revisions (run 049). Global routing gave exactly
the figures of run 049's trials at the same thread counts.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at faf7a98, the
flow of this run with the run 049 record, in about 30 minutes.

Routing
-------

================================================ ================= =================
Figure (run 048 in brackets)                     Base              Revision B
================================================ ================= =================
global-route overflow after the tree             1,507 (5,541)     1,212 (5,656)
nets whose guides cross a macro                  72 (131)          54 (141)
nets across the CLUT column's west edge (a)      497 (510)         420 (504)
antenna diodes from the five repair rounds       7,577             7,335
router's own count after passes 1, 2 and 3       49,248 / 24,877 / 47,141 / 23,616 /
                                                 23,586 (67,149 /  21,828 (75,076 /
                                                 31,979 / 30,756)  37,639 / 36,868)
sign-off: router violations                      13,990 (14,905)   14,035 (15,822)
sign-off: shorts                                 7,844 (8,905)     7,275 (11,808)
sign-off: DRC violations of the kit's deck       5,443 (7,388)     5,442 (7,560)
sign-off: nets breaking an antenna rule          155 (220)         150 (226)
sign-off: LVS shorts                             1,268 (1,329)     1,336 (1,327)
sign-off: wires touching an SRAM's inner met2    483 (4,586)       447 (2,436)
sign-off: wire length (um)                       3,087,346         2,911,202
                                                 (3,289,876)       (3,191,980)
================================================ ================= =================

(a) ``make door-cut`` after the tree, on run 049's trial databases, which
are the same as this run's (same overflow at the same thread counts).

Where the router's violations lie (base, the router's report after the third
pass, 15,322 entries: 7,464 met1 shorts, 3,903 met1 spacing, 1,286 met2
shorts): the worst 200 x 100 um tile is the band's top at the AXI channel's
mouth (x 600 to 800 um, y 900 to 1,000 um) with 2,286 entries, and the one
west of it 977. That tile holds 19,132 um2 of cells on 20,000 um2, 1,005 of
them antenna diodes (7,577 in the whole base): 166 nets put diodes there,
the worst the AXI read-data nets, up to 32 diodes each (``axi_rdata[60]``,
the port net to a hold buffer at the mouth, 440 um through the AXI channel),
and the port buffers' output nets, which run the same length and carry 20 to
23 diodes each. The repair's five rounds added 3,593, 1,856, 969, 636 and
523 diodes in the base (3,721, 1,737, 893, 522 and 462 in revision B), and
1,289 nets hold a diode, 111 of them twenty or more. Run 051 tries fewer
rounds.

Timing and electrical (sign-off, whole run)
-------------------------------------------

================================= ========================================= =========================================
Check                             Base (run 048)                            Revision B (run 048)
================================= ========================================= =========================================
func setup, ss_100C_1v60          -5.90 ns, 426 endpoints, 305 ns in all    -4.36 ns, 132, 131 ns (-3.34, 171, 189)
                                  (-4.82, 413, 321), u_timing_gen/run to    u_timing_gen/run to the output FIFO's
                                  the output FIFO's read pointer            read pointer
scan_out, func, ss                -0.94 ns, 4 (-1.17, 5)                    -2.28 ns, 3 (-1.76, 4)
func hold ss / tt / ff            -0.11 / -0.10 / -0.08 ns                  -0.28 / -0.21 / -0.15 ns
                                  (-0.20 / -0.27 / -0.14)                   (-0.17 / -0.22 / -0.11)
func recovery and removal         pass (removal -0.19 ns at ss)             pass (removal -0.13 ns at tt)
func pulse width, ss              pass                                      -0.39 ns at u_pix_link_reset/stage1, 8
                                                                            clock pins (pass)
shift hold ss / tt / ff           -0.11 / -0.15 / -0.08 ns                  -1.33 / -0.93 / -0.56 ns (-0.89 / -0.59 /
                                  (-0.20 / -0.27 / pass)                    -0.33), output FIFO to u_timing_gen
shift removal                     pass (-0.12 ns at tt)                     -0.86 ns at ss, 4 endpoints, rst_core_n
                                                                            to u_pix_link_reset (-0.27)
port registers, clk_core, func    pass                                      0.509 ns against 0.5, 1 of 126 (pass)
port registers, clk_pix, func ss  1.27 ns, 27 of 27 (pass)                  1.45 ns, 27 of 27 (1.31, 12)
port registers, clk_pix, shift    1.27 ns against 1.2, 14 of 205 (1.23)     2.05 ns, 16 of 205 (1.42)
clock-pin slew at typical         2.30 ns, 2,033 of 10,864 (1.84, 2,405)    2.69 ns, 1,617 of 10,866 (2.33, 1,805)
pins over 1.5 ns slew, ss         4,304 (4,565)                             3,376 (4,263)
pins over capacitance, ss         328 (337)                                 257 (349)
static drop, worse rail           1.73% (1.69%)                             1.97% (2.00%)
================================= ========================================= =========================================

SIGNOFF OPEN on both revisions with 22 checks passed each, as in run 048;
open: routing, antenna, drc, lvs, slack, clocks, electrical.

Setup got worse in both revisions on the same path, the timing generator's
run flag to the output FIFO's read pointer: the timing generator lies mostly
in the west part of the band (8,965 of its 10,265 um2 in run 048's revision
B), near the registers that program it, and the output FIFO in the east
column, which is now narrower, so that path and revision B's shift-hold and
pulse-width misses on ``clk_pix`` ride on a pixel-clock tree that spans the
band.

Own checks
----------

``make signoff`` ends with ``own-checks: FAIL`` on cell density, clock
insertion and skew, clock-tree slew and idle power, as in run 048; the
floorplan check, pin check, scan flush (eight chains on each revision) and
reset X-check pass.

==================================== ============================ ============================
Own check (run 048 in brackets)      Base                         Revision B
==================================== ============================ ============================
band cells / free area, after tree   70.1% (70.7%)                74.4% (75.3%)
band cells / free area, final        72.1% (73.0%)                76.4% (77.5%)
core clock, placed, ss, late derate  3.94 / 0.90 ns (3.84 / 0.82) 3.93 / 0.94 ns (3.88 / 0.89)
core clock, extracted                5.30 / 1.54 ns (5.53 / 1.53) 4.45 / 1.21 ns (5.54 / 1.59)
clock-tree pins over 0.24 ns, ss     2,450 of 15,177, worst 3.26  1,976 of 14,965, worst 3.93
                                     ns (2,793 of 15,387)         ns (2,495 of 15,545)
antenna-diode pins on clock nets     416                          517
idle / full load, standard cells     41.3%, 13.45 of 32.54 mW     41.5%, 13.25 of 31.92 mW
                                     (40.1%)                      (42.9%)
==================================== ============================ ============================

The placed clock figures come from ``make flow-clock CLOCK_STAGE=4_cts``,
which ``make signoff`` does not run. This record first gave run 048's placed
figures for this run, read from logs that the build folder still held from
run 048; they were measured on this run's databases afterwards (3.94 and
0.90 ns, 3.93 and 0.94 ns) and corrected here, in the README, in the pending
list and in the integration notes.

After this run the north row went back to its top-edge placement (commit
107f660, run 049's trial), so the project's build folder, which holds this
run's databases and hand-off views, is no longer up to date with the
committed flow: ``make -n flow-final`` says the floorplan stage and every
later one would run. The antenna repair's rounds were tried on this run's
revision B after the tree and kept at five (run 051).
