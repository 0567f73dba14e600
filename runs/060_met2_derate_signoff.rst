Run 060: met2 derated over the rows only, both revisions through detailed routing
=================================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 7b854e4, base at eight
threads and revision B at four, started at 14:45 on run 057's build folder.
Against run 057 the flow has one change, run 059's: the global router
derates met2 over the rows only, with the row areas' edges beside a macro
kept off its tiles, in place of 35% everywhere (commit 0892c80). Synthesis,
floorplan, placement and the tree were not run again (their stage keys were
unchanged), so the trees and placements are run 057's. Three trials at
three threads (runs 061 to 063) and a CI run ran beside the detailed routes.

Revision B went through sign-off and the hand-off. The base's detailed
route was stopped during its sixteenth pass, at 18:36: its passes had grown
to 28 and 50 minutes (passes 13 and 14) for a fall from 1,327 to 1,279, so
the remaining five would have taken three to four hours, and run 063 had
meanwhile given the base a better placement for the next build. The base
figures below stop at its router passes, and the base's sign-off figures in
``signoff/pending`` and the README stay run 057's.

Global route and the repair after it
------------------------------------

============================================== ======================= =======================
Figure (run 057 in brackets)                   Base                    Revision B
============================================== ======================= =======================
overflow of the first global route             1,103 (1,555)           652 (961)
slew / capacitance violations at the repair    430 / 26 (421 / 29)     392 / 9 (382 / 10)
cells resized, buffers inserted                135, 327 in 427 nets    105, 297 in 394 nets
setup WNS after repair_timing                  +0.025 ns (-0.081)      -0.700 ns (-0.948),
(global-route parasitics)                                              scan_out[7]
diodes / jumpers from the five rounds          6,806 / 1,194           6,504 / 1,209
                                               (6,975 / 1,147)         (6,931 / 1,104)
nets still breaking an antenna rule            77 (70)                 28 (43)
stage time                                     10 min 21 s             14 min 53 s
============================================== ======================= =======================

Detailed route
--------------

================================================ ================= =================
Figure (run 057 in brackets)                     Base              Revision B
================================================ ================= =================
router's own count after passes 1, 2, 3          52,112 / 22,969 / 45,163 / 20,641 /
                                                 21,776            20,215
after passes 4 to 10                             8,913 / 5,078 /   6,906 / 2,728 /
                                                 3,879 / 3,179 /   1,585 / 1,108 /
                                                 2,894 / 2,748 /   948 / 897 / 820
                                                 2,476
after passes 11 to 20                            2,033 / 1,713 /   541 / 356 / 263 /
                                                 1,526 / 1,327 /   157 / 104 / 93 /
                                                 1,279 (pass 15;   89 / 124 / 84 /
                                                 run 057: 1,658)   74 (725)
detailed routing, elapsed                        stopped at 3 h    2 h 45 min
                                                 41 min
                                                                   (3 h 14 min)
================================================ ================= =================

Revision B's router report after the last pass holds 74 entries on 13 nets,
49 of them against an SRAM (run 057: 725 on 43 nets, 537). The nets, read
from the final database, are of the kind that run 062 addressed: AXI input
port buffers that legalization put in the north driver rows above the first
north macro (``input364`` and ``input392`` at x = 586 to 592 um, y =
1,420 um) driving beat registers of the fetch arbiter at the channel's
mouth (x = 763 um, y = 952 to 968 um); ``axi_rdata[37]``, whose hold cell
sits in the band at x = 604 um while the next hold cell of the chain
(``hold6808``) sits in the north driver rows at x = 642 um and drives the
port buffer ``input374`` back in the band at x = 563 um; and line buffer
0's first macro's read address pin ``addr1[0]``, driven from a buffer at
the band's top edge at x = 650 um. The AXI nets cross the first macro's
north-east corner between the driver rows and the band. A
narrower form of run 062's change, which keeps only the north ports'
input buffers and hold cells out of the driver rows, was not tried.

The base's passes
ran 10 to 20 minutes each from the twelfth on, against about 8 minutes in
revision B.

Sign-off of revision B (run 057 in brackets)
--------------------------------------------

SIGNOFF OPEN, 22 passed. Router violations 73 (705); shorts 7 (31); DRC 7
(246): one m4.2 and six m5.2; antenna nets 219 (201); LVS shorts 3 (7) and
1 wire that touches an SRAM's inner layer (683); func setup at
ss_100C_1v60 -0.720 ns, 70 endpoints, 9.9 ns in all (-0.851, 22, 3.3 ns),
again from the mixer's ``line_plane_on[0]`` to the blend registers; outputs
-0.951 ns at ``scan_out[7]``, 3 of 107 (-1.123, 2); func hold -0.115 ns at
ss (-0.121), 3 endpoints at scan inputs; shift hold -0.432 ns at ss, 7
endpoints (-0.743, 21); shift removal passes (-0.026); port registers of
``clk_core`` 0.69 ns (2 of 126) and of ``clk_pix`` 0.85 ns (27 of 27)
against 0.5 ns in func; clock-pin slew at typical 1.26 ns, 1,458 pins over
150 ps (2.05 ns, 1,517); slew pins 2,034 (2,291) and capacitance pins 158
(154) at ss; IR 1.97% (35.5 mV); wire 2,896,558 um (2,893,845).

Own checks of revision B: clock insertion and skew 4.59 / 1.15 ns at
ss_100C_1v60 with the late derate (4.82 / 1.31), latest sink an SRAM clock
pin of line buffer 1; clock-tree slew 1,960 of 14,897 pins over 0.24 ns,
worst 1.97 ns (1,996, 3.01 ns); band density 73.9% after the tree and 76.1%
on the final layout (76.3%), 77 of 96 squares over 66%; scan flush passes;
idle power 40.8% of full load (13.05 of 31.95 mW).

The derate did what run 059 predicted at global routing: with fewer nets
pushed across the north row, revision B's route came within 74 router
violations and 7 DRC violations of clean. Func setup has more failing endpoints with a smaller worst miss; the mixer's
``line_plane_on`` fan-out is still the worst path. The antenna count did
not fall, because the flow repairs no antenna after detailed routing.

Not done
--------

The base's detailed route, sign-off, hand-off views and own checks of this
run were not run, so no base figure of this run past the fifteenth router
pass is recorded. Revision B's idle power comes from the hand-off (13.05 of
31.95 mW, 40.8%, with the four ``pix_hsync`` errors at h = 1,390 to 1,393
in the netlist's workload run that every run since 027 shows); the own
checks' second idle-power run of revision B was stopped with the base.
