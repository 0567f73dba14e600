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
11 to 14    1,401 / 1,137 / 1,007 / ...            2,524 (31 min)
            (21, 15, 17, 24 min)
=========== ====================================== ======================================

From the eleventh pass each pass took 15 to 31 minutes, spent on the last
violations where the capacity-0 nets cross the macros. At 07:15, after
eleven passes and 3 h 17 min, revision B stood at 2,524 (run 060: 948
after nine passes, ended at 74 after twenty in 2 h 45 min), and its nine
remaining passes would have ended after this working session, so its route
was stopped (the router's process ended by its id) to leave the session's
time to the base's route, sign-off and own checks. Revision B has no
detailed route, sign-off, hand-off or own checks on the repaired RTL.
