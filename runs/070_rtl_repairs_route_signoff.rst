Run 070: run 069's layouts of the repaired RTL routed and signed off
=====================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 4ebadb9, started at 03:56
on the project's build folder, which held run 069's databases through
global routing with their stamps. Commits after run 069's flow change
records and documents only, so ``make -n flow-final`` found synthesis to
global routing up to date on both revisions and the run began at the
detailed route: the base at eight threads, revision B at six, side by side.
The RTL is run 069's, with the four repairs of commits 62bbb4d and 2ca6bf3.

Capacity-0 overflow of the first global route
---------------------------------------------

Run 069 read the congestion report that global routing writes after the
repair (``congestion.rpt``), whose largest capacity-0 net in the base
(``net8065``) runs through a long-wire buffer of the repair after global
routing. The overflow of 1,799 and 2,393 is that of the first global route,
before any repair, so its report of the last extra iteration
(``congestion-11.rpt``) was read here, each capacity-0 net's driver and
pins taken from ``4_cts.odb`` (a short script outside the repository):

=================================== =================== ===================
Capacity-0 overflow, first route    Base                Revision B
=================================== =================== ===================
report entries / overflow           1,267 / 1,502       1,835 / 2,200
of it in tiles of capacity 0        850                 1,397
nets, named in the database         72, 64              88, 77
driven by a ``place`` buffer        41 nets, 694        52 nets, 963
driven by a ``wire`` buffer         5 nets, 42          5 nets, 105
clock-tree nets                     4 nets, 29          4 nets, 71
ports and their buffers             10 nets, 28         3 nets, 6
other drivers                       4 nets, 55          13 nets, 144
=================================== =================== ===================

The ``place`` buffers are those that timing-driven global placement's
repair inserts (1,155 and 180 buffers in its two iterations in the base).
Most of them sit in the band west of CLUT 0 (x = 1,000 to 1,090 um,
y = 480 to 710 um), near their drivers, and drive a register of the mixer's
plane 1 in the strip above the CLUTs (y = 908 to 933 um) or, in
``u_clut1/u_ram``, a register of CLUT 1's capture row under the CLUTs
(y = 462 to 465 um). Going round CLUT 0's corner is no longer than going
across it, but the strip above the CLUTs and the channel under them are the
band's most congested parts, and the global router leaves these nets over
the macro. So about four fifths of the capacity-0 overflow comes from the
placement of buffers, not from the repair after global routing, and a cure
belongs to placement: keep these buffers, or the plane-1 registers that
they drive, on one side of CLUT 0. Not tried in this run.

Revision B's largest capacity-0 net is a load-slew buffer's net with 38
pins from x = 777 to 1,455 um, and a clock leaf net runs from the strip
above CLUT 0 (x = 1,385 um) to the capture row at its south-west corner.

Detailed route
--------------

The router's own counts after each pass, with each pass's time (the
first passes repeat run 069's counts exactly, at the same thread counts):

=========== ====================================== ======================================
Passes      Base (eight threads)                   Revision B (six threads)
=========== ====================================== ======================================
1 to 5      53,067 / 26,265 / 25,565 / 11,666 /    56,777 / 29,674 / 28,601 / 14,997 /
            6,530 (16, 17, 16, 21, 11 min)         8,988 (21, 21, 23, 29, 16 min)
6 to 10     4,308 / 3,454 / 2,969 / 2,453 / 1,969  6,240 / 4,842 / 4,207 / 3,547 / 3,191
            (8, 7, 6, 9, 14 min)                   (14, 8, 8, 11, 17 min)
11 to 15    1,401 / 1,137 / 1,007 / 795 / 775      2,524 (31 min, eleventh pass)
            (21, 15, 17, 24, 51 min)
16 to 20    656 / 629 / 915 / 678 / 626            (stopped)
=========== ====================================== ======================================

From the eleventh pass each pass took 15 to 31 minutes, spent on the last
violations where the capacity-0 nets cross the macros. At 07:15, after
eleven passes and 3 h 17 min, revision B stood at 2,524 (run 060: 948
after nine passes, ended at 74 after twenty in 2 h 45 min), and its nine
remaining passes would have ended after this working session, so its route
was stopped (the router's process ended by its id) to leave the session's
time to the base's route, sign-off and own checks. Revision B has no
detailed route, sign-off, hand-off or own checks on the repaired RTL.

The base's detailed route ended at 10:29 after twenty passes with 626 of
the router's own violations (run 066: 133), in 6 h 43 min of the router's
log at 339% of the CPU on eight threads: the last passes worked on a few
regions at a time.

Base: sign-off and own checks
-----------------------------

Sign-off (``--record``, so ``runs/signoff.csv`` holds these base figures)
ended at 10:52 with SIGNOFF FAIL, 21 passed. Its exit status stopped the
target before the hand-off, so the base has no hand-off of run 070. Each
group, against run 066's base on the RTL before the repairs:

=================== ================================== ==========================
Group               Run 070 (repaired RTL)             Run 066
=================== ================================== ==========================
crossings           FAIL: ``u_regs.u_tg_ack_sync``'s   pass
                    stage 2 of 3 feeds a scan lockup
                    latch as well as stage 3
routing             608 router violations, shorts      127, 20 shorts
                    on met1 to met5 (35 between
                    signal nets), 57 met1 spacing
antenna             224 nets                           218
drc                 155 (m1.2 42, m2.2 63, m3.2 16,    18
                    m4.2 1, m5.2 33)
lvs                 14 shorts, 271 wires at SRAM       9, 1
                    edges (204 at line buffer 0's
                    macros, 67 at CLUT macros)
func setup, ss      -1.80 ns, 306 of 22,914            -1.64 ns, 119
                    endpoints, 109.3 ns in all
                    (``u_timing_gen/run`` to the
                    output FIFO's read pointer)
outputs, ss         -2.53 ns at ``axi_araddr[31]``     -1.15 ns at scan_out[7]
                    (7 of 107)
func hold, ss       -0.05 ns (2, from ``scan_in[6]``)  -0.18 ns (3)
shift removal, ss   -0.20 ns (13, ``rst_apb_n`` to    -0.20 ns (1)
                    its synchronizer)
clock-pin slew, tt  1,986 of 10,868 pins, worst 1.14   1,660, 1.88 ns
                    ns
port registers, ss  clk_core 0.88 ns (6 of 126),       0.63 ns, 0.64 ns
                    clk_pix 1.02 ns (27 of 27)
IR drop             30.4 mV, 1.69% (pass)              pass
=================== ================================== ==========================

The crossing fault comes from the repair itself: the handshake toggles
now cross through three flip-flops, and the scan stitch kept only a
synchronizer's first two stages together, so a chain could leave a
three-stage synchronizer after its second stage through a lockup latch.
The stitch and the reorder now keep ``extra.stage3`` behind its second
stage (run 072).

Own checks on the base's databases (the watcher script ran them after the
sign-off, at 10:53 to 11:09): floorplan pass; density 71.6% of the band's
free area after the tree (75 of 102 squares over 62%) and 73.8% on the
final layout (80 of 102); clock insertion 5.40 ns and skew 1.49 ns at
ss_100C_1v60 with the late derate, latest at the fetch arbiter's beat
registers; clock-tree slew at ss 2,365 of 14,989 pins over 0.24 ns, worst
1.79 ns at ``u_timing_gen/pix_data[21]``; scan flush pass (10,852
flip-flops in eight chains); idle power 41.2% (13.55 of 32.89 mW) against
15%. Everything but the scan flush and the floorplan fails, as on run 066,
and the route, DRC, LVS and timing are worse: the route of the repaired
RTL's placement starts from 1,799 global-route overflow against 580.

Run 070's base is not the layout of record: the CLUT write-pin mend of run
072 changes the RTL, so both revisions are laid out again.
