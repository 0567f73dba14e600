Run 057: the repair after global routing in the overflow mode, both revisions through sign-off
==============================================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 8e02066, base at eight
threads and revision B at four, started at 04:52 on a new build machine
with an empty build folder, so every stage ran from synthesis. Against run
053 (commit 89337d9) the flow has one change: with ``ROUTE_WITH_OVERFLOW=1``
the global route stage now runs ORFS's repair of design rules and timing
with the global route's parasitics (``SKIP_INCREMENTAL_REPAIR`` is no longer
set), which runs 027 to 056 skipped in that mode, so that no repair saw more
than the placement's parasitics. Run 055 had tried that repair on run 053's
trees at global routing only. The ECO round stayed off (``ECO=0``).

Synthesis to the tree
---------------------

Synthesis, floorplan, placement and the tree took about ten minutes. Run
053's databases were not kept on the new machine, so their checksums could
not be compared; the first global route gave run 053's figures again
(1,555 and 961 overflow, the same resource and demand), and the repair
after it found and did exactly what run 055 reports for run 053's trees,
so by these figures the trees are run 053's.

Global route and the repair after it
------------------------------------

============================================== ======================= =======================
Figure                                         Base                    Revision B
============================================== ======================= =======================
overflow of the first global route             1,555                   961
slew / capacitance violations at the repair    421 / 29                382 / 10
cells resized, buffers inserted                128, 344 in 418 nets    100, 292 in 386 nets
setup WNS before / after repair_timing         -0.862 / -0.081 ns      -1.091 / -0.948 ns
(global-route parasitics)
hold endpoints found / WNS after the repair    86 / -0.199 ns          79 / -0.094 ns
antenna violations at the first round          1,366                   1,309
jumpers / diodes from the five rounds          1,147 / 6,975           1,104 / 6,931
nets still breaking an antenna rule            70                      43
stage time                                     10 min 15 s             14 min 30 s
============================================== ======================= =======================

The incremental routes after the repair print no overflow total in this
ORFS version (as in run 055), so this run does not say how much overflow the
repair's 344 and 292 buffers added. Run 053's five antenna rounds had left
7,847 and 7,241 diodes.

Detailed route
--------------

================================================ ================= =================
Figure (run 053 in brackets)                     Base              Revision B
================================================ ================= =================
router's own count after passes 1, 2, 3          51,628 / 23,006 / 48,405 / 23,052 /
                                                 22,141            22,202
after passes 4 to 10                             8,190 / 4,086 /   8,199 / 3,667 /
                                                 3,061 / 2,750 /   2,398 / 1,953 /
                                                 2,600 / 2,433 /   1,667 / 1,476 /
                                                 2,318             1,420
after passes 11 to 20                            2,008 / 1,853 /   1,080 / 1,048 /
                                                 1,710 / 1,658 /   974 / 908 / 850 /
                                                 1,620 / 1,540 /   832 / 827 /
                                                 1,442 / 2,147 /   1,303 / 855 /
                                                 1,578 / 1,489     725 (696)
                                                 (837)
detailed routing, elapsed                        4 h 25 min        3 h 14 min
                                                 (2 h 39 min)      (2 h 27 min)
================================================ ================= =================

The route ran beside this session's trials (runs 058 and 059, three
threads, and CI for part of it), so its passes took longer than run 053's
on a machine of the same size; the thread counts of the flow were kept.
Revision B's router report after the last pass holds 725 entries on 43
nets, 537 of them against an SRAM, and the four worst nets hold 436 of
them: ``u_line_buffer0/ram_write_address[12]`` and ``[0]`` and ``net5294``
and ``net5296``. Each runs from a driver in the band under the first north
macro (y 865 to 987 um) to buffers in the north driver rows above it (y
1,420 um, x 537 to 630 um), two bits of line buffer 0's write address to
its write-pin drivers and two AXI output nets to their port buffers: the
nets that the global route had run straight over that macro (run 058).

The base's router report holds 1,489 entries on 56 nets, 1,198 of them
against an SRAM, and its seven worst nets after the supply hold 773 of them,
all of the same kind: AXI input port buffers in the north driver rows above
the first north macro (``input416``, ``input418``, x 560 um) to the fetch
arbiter's beat registers in the band, the output port net ``net5390``, and
repair buffers in those rows (``wire8016`` above the second macro,
``place5850``, ``place5853``) to loads in the band, each crossing a north
macro. So in both revisions what the router could not finish is the global
route's crossings of the north row, which run 059 addresses.

Sign-off (base / revision B; run 053 in brackets)
-------------------------------------------------

SIGNOFF OPEN on both, 22 passed each. Router violations 1,462 (808) /
705 (675); shorts 59 (33) / 31 (27); DRC 500 (233) / 246 (228); antenna
nets 222 (227) / 201 (204); LVS shorts 5 (12) / 7 (12); func setup at
ss_100C_1v60 -1.297 ns, 41 endpoints (-5.34, 69) / -0.851 ns, 22 (-1.42,
771); scan_out -1.50 (-0.89) / -1.12 (-2.15) ns; func hold at ss -0.20 /
-0.12 ns; shift hold at ss -0.45 (-0.29) / -0.74 (-0.59) ns; shift removal
-0.30 ns, 14 endpoints (-0.15, 1) / -0.03 ns (-0.07); slew pins 2,508
(4,425) / 2,291 (3,349); capacitance pins 195 (348) / 154 (250); IR 1.68% /
1.97%. Own checks: clock 5.37/1.59 ns (5.60/1.63) / 4.82/1.31 ns
(4.61/1.16); clock-tree slew 1,719 / 1,996 pins over 0.24 ns; band density
70.1% / 73.9% after the tree; idle 40.8% / 40.8%; floorplan check and scan
flush pass. The repair after global routing took most setup endpoints and
slew pins away; the route, the clock and shift timing did not improve.
