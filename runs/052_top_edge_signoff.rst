Run 052: every macro's top edge on the routing grid, both revisions through sign-off
====================================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 0d7307d (flow of commit
107f660), in the project's build folder, base at eight threads and revision
B at four, started at 16:07 and ended with the own checks at 17:50 (1 h 43 min)
(synthesis kept from run 042, every later stage redone). Against run 050
(commit 441ef40) the flow has one change: the north row is placed by its top
(write) edge, 0.8 um above a multiple of 6.9 um like every other macro, so
0.94 um lower than in runs 044 to 050 (run 049's trial). Global routing gave
exactly that trial's figures at the same thread counts: 1,555 (base) and 961
(revision B) overflow. Run 050's build folder was kept aside for the run.

Routing
-------

================================================ ================= =================
Figure (run 050 in brackets)                     Base              Revision B
================================================ ================= =================
global-route overflow after the tree             1,555 (1,507)     961 (1,212)
antenna diodes from the five repair rounds       7,847 (7,577)     7,241 (7,335)
router's own count after passes 1, 2 and 3       48,513 / 22,433 / 47,728 / 22,766 /
                                                 21,235 (49,248 /  21,358 (47,141 /
                                                 24,877 / 23,586)  23,616 / 21,828)
sign-off: router violations                      14,134 (13,990)   14,131 (14,035)
sign-off: shorts                                 6,871 (7,844)     7,018 (7,275)
sign-off: DRC violations of the kit's deck       5,466 (5,443)     5,507 (5,442)
sign-off: nets breaking an antenna rule          213 (155)         182 (150)
sign-off: LVS shorts                             1,279 (1,268)     1,321 (1,336)
sign-off: wires touching an SRAM's inner met2    758 (483)         585 (447)
sign-off: wire length (um)                       3,043,107         2,868,857
                                                 (3,087,346)       (2,911,202)
================================================ ================= =================

With the router stopped after three passes, the route's figures at sign-off
are those of run 050 within the spread from one placement to the next: the
north channel's gain shows in the global route (run 049 read it region by
region) but not in what three passes of detailed routing leave. Run 051
found that the router converges when it is let run (21,828 after three
passes to 937 after eleven on run 050's revision B), and the flow now lets
it (commit cd8e281), after this run.

Timing and electrical (sign-off)
--------------------------------

================================= ========================================= =========================================
Check                             Base (run 050)                            Revision B (run 050)
================================= ========================================= =========================================
func setup, ss_100C_1v60          -5.31 ns, 70 endpoints, 62 ns in all      -1.42 ns, 776, 474 ns (-4.36, 132, 131),
                                  (-5.90, 426, 305), decoder 1's output     the mixer's plane-on register to the
                                  base to u_line_buffer1/u_ram2's address   output FIFO
scan_out, func, ss                -0.90 ns, 5 (-0.94, 4)                    -2.14 ns, 3 (-2.28, 3)
func hold ss / tt / ff            -0.20 / -0.15 / -0.11 ns                  -0.12 / -0.11 / -0.09 ns
                                  (-0.11 / -0.10 / -0.08)                   (-0.28 / -0.21 / -0.15)
func recovery, removal and pulse  pass (pass)                               pass (pulse width -0.39 ns)
width
shift hold ss / tt / ff           -0.29 / -0.29 / -0.17 ns                  -0.61 / -0.45 / -0.28 ns
                                  (-0.11 / -0.15 / -0.08)                   (-1.33 / -0.93 / -0.56)
shift removal, ss                 -0.15 ns, 1 endpoint, rst_pix_n (pass)    -0.08 ns, 1 (-0.86, 4)
port registers, clk_core, func ss 0.45 ns, pass (0.42)                      0.66 ns, 2 of 126 (0.51, 1)
port registers, clk_pix, func ss  0.77 ns, 16 of 27 (1.27, 27)              0.66 ns, 27 of 27 (1.45, 27)
port registers, clk_pix, shift ss 1.56 ns, 8 of 205 (1.27, 14)              1.50 ns, 1 of 205 (2.05, 16)
clock-pin slew at typical         2.01 ns, 1,379 of 10,864 (2.30, 2,033)    1.74 ns, 1,546 of 10,864 (2.69, 1,617)
pins over 1.5 ns slew, ss         4,548 (4,304)                             3,325 (3,376)
pins over capacitance, ss         359 (328)                                 255 (257)
static drop, worse rail           1.68% (1.73%)                             1.97% (1.97%)
================================= ========================================= =========================================

SIGNOFF OPEN on both revisions with 22 checks passed each; open: routing,
antenna, drc, lvs, slack, clocks, electrical.

Own checks
----------

``make signoff`` ends with ``own-checks: FAIL`` on cell density, clock
insertion and skew, clock-tree slew and idle power, as in runs 048 and 050;
the floorplan check (now testing every macro's top edge), pin check, scan
flush (eight chains on each revision) and reset X-check pass. The placed
clock figures come from ``make flow-clock CLOCK_STAGE=4_cts``, which
``make signoff`` does not run; it was run by hand on both this run's and run
050's databases after the run.

==================================== ============================ ============================
Own check (run 050 in brackets)      Base                         Revision B
==================================== ============================ ============================
band cells / free area, after tree   70.1% (70.1%), 79 of 102     73.9% (74.4%), 77 of 96
                                     squares over 62%             squares over 66%
band cells / free area, final        72.1% (72.1%)                75.9% (76.4%)
core clock, placed, ss, late derate  3.89 / 0.95 ns (3.94 / 0.90) 3.90 / 0.99 ns (3.93 / 0.94)
core clock, extracted                5.60 / 1.63 ns (5.30 / 1.54) 4.61 / 1.16 ns (4.45 / 1.21)
clock-tree pins over 0.24 ns, ss     1,669 of 15,051, worst 2.87  1,956 of 14,897, worst 2.53
                                     ns (2,450 of 15,177)         ns (1,976 of 14,965)
antenna-diode pins on clock nets     415                          496
idle / full load, standard cells     41.2%, 13.14 of 31.92 mW     40.8%, 12.96 of 31.73 mW
                                     (41.3%)                      (41.5%)
==================================== ============================ ============================
