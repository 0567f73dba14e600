Run 054: an ECO round that keeps the untouched wires (trial on run 052's revision B)
=====================================================================================

The ECO round of run 038 removes every signal wire after its repair and
routes the block again from global routing on, because its incremental global
route of the touched nets ended with 19,696 overflow on run 037's layouts and
the detailed router then left more violations than the first route. With the
router now let run twenty passes (runs 051 and 053), routing the block again
costs as much as the first route, about 2 h 40 min for revision B at four
threads. This run tried, on run 052's revision B, a round that keeps every
wire that its repair did not touch. It was run by hand in a worktree of
commit 89337d9 with the changes described below, at three threads, beside run
053; it was not taken through sign-off.

The router keeps the wires that it reads
----------------------------------------

The detailed router, started at three threads on run 052's routed revision B
(``5_2_route.odb``) without any change to the database and with a two-pass
limit, read the 50,477 nets with their wires and guides, ended its first pass
at 21,364 violations against the 21,358 that the route had left, in 1 min 18
s, and went into its second pass, where it was stopped. A first pass from the
guides alone takes 12 to 14 minutes at four threads and ends near 47,700
(runs 052 and 053). So the router keeps the wires that it reads and works
only where they break a rule or are missing. Run 038's record describes the
router as routing the whole block again from the guides; this does not match
what it does with the wires that a database carries.

The round
---------

``flow/scripts/eco.tcl`` takes ``ECO_ROUTE`` (``incremental`` or ``full``;
``full`` is the round of run 038). With ``incremental`` it notes, before the
repair, every instance's master and place and every signal net's pins, and
after the repair and legalization removes the wires of every net that has
other pins than before or a pin on a cell that was added, resized or moved.
It keeps the antenna diodes (a new diode on a net whose wire stays would
leave its pin unconnected, so sign-off's antenna check judges the touched
nets), runs the flow's global route with its layer adjustments, writes the
variant's ``5_1_grt.odb``, and ORFS's detailed route, fill, final report and
GDS steps follow with the flow's settings. In ``flow/Makefile`` the ECO
stage then skips ORFS's global route step.

Figures
-------

The repair against sign-off's parasitics of run 052's revision B (the ECO's
own timing with the ``func`` constraints; a new net's delay is estimated
until it is routed):

===================================== =================== ===================
Figure                                before the repair   after, before route
===================================== =================== ===================
worst setup, ss_100C_1v60             -2.217 ns           -1.962 ns
total negative setup slack            -477.5 ns           -2.8 ns
worst hold                            -0.189 ns           -0.189 ns
pins over their slew limit            3,568               1,116
pins over their capacitance limit     255                 17
===================================== =================== ===================

The repair added 440 cells (199 of them hold buffers) and resized 289. The
hold repair could not move its worst endpoint,
``u_pixel_buffer0/memory[9][29]``'s scan data pin. Legalization moved one
new cell by up to 493.8 um. Among the new cells are five clones of a
clkbuf_16 on the net of ``u_output_fifo/storage[9][21]``, whose loads lie up to
2,127 um away, and a repeater (``wire7700``) on ``rst_pix_n``, the port whose
repair buffer in run 038 left a recovery miss of -18.2 ns. 1,610 nets were
touched and the wires of 1,170 of them removed (the rest were new nets). The
global router routed only those 1,610 nets, in 22 s, and reported 1,542
overflow, with at most 3 on any edge. The detailed router, stopped after
four passes for this trial, gave:

==================================== ===================================== ==========================================
Pass                                 round on run 052's revision B         first route of run 050's revision B
==================================== ===================================== ==========================================
1                                    39,108 (9 min 5 s)                    47,141
2                                    24,774                                23,616
3                                    24,243                                21,828
4                                    9,788 (17 min 10 s)                   9,282
==================================== ===================================== ==========================================

So on run 052's layout the touched nets cost about the violations that the
first route leaves after the same passes, and the round needs about as many
passes as a first route to converge; what it saves is the first route's
time (the first pass) and the placement and wires of everything else, on
which the repair was timed.

On run 053's revision B
-----------------------

The same round ran on run 053's revision B at seven threads, the ECO
stage's count for that revision, against run 053's sign-off parasitics, in a
worktree of commit a9af86a, with a six-pass limit. The repair gave nearly the
same figures as on run 052: worst setup -2.225 to -1.970 ns, total negative
setup slack -470.5 to -2.8 ns, pins over their slew limit 3,593 to 1,098 and
over their capacitance limit 250 to 14, with 444 cells added and 285
resized; 1,609 nets were touched and the wires of 1,165 removed, and the
global router routed those 1,609 nets with 1,725 overflow. The detailed
router then stopped in its first pass::

   [ERROR DRT-1231] Pin u_regs/slot_table_register\[22\]$_DFFE_PN1P_/SCE does not have access point

That register has the same cell, place and orientation as in run 053 and
the same neighbours apart from the removed fill cells, so the repair did not
touch it; why its pin has no access point in this session (a kept wire over
it, or the pin access of the global-route step) was not investigated. This
is a listed weakness of the incremental round: it stopped on run 053's
layout where it ran on run 052's.

Not done
--------

The round was not taken through sign-off, so its timing after routing is
not known, and on run 053's revision B it did not get past the detailed
router's first pass. The clones with 2,127 um spans and the repeater on ``rst_pix_n`` are
repair choices that the round would have to prevent or check before it is
used (run 038's recovery miss). The ECO stage stays opt-in (``ECO=1``), and
sign-off and the hand-off read the final databases.
