Run 063: the base's band east of revision B's edge kept free during global placement (trial at global route, kept)
==================================================================================================================

Run 061 showed where the base's overflow comes from. Its CLUT column stands
where revision B's does, so its east column is 194.64 um wide against
revision B's 110 um, and global placement spreads the mixer into that
column and part of plane 0's pixel buffer into the strip above the CLUTs.
The pixel buffer talks only to units west of the CLUTs, so its nets cross
CLUT 0 and the strip. Moving the base's CLUTs 84.64 um east fixed that
(1,103 to 682 overflow) but would give the two revisions different macro
positions, which the architecture's floorplan section does not allow.

Change
------

``flow/scripts/read_path.tcl`` already blocks the driver rows and the
capture rows of the CLUT channel with hard placement blockages until global
placement ends, and ``flow/scripts/global_place_hooks.tcl`` removes them
before legalization. In the base it now blocks the band east of revision
B's east edge (x = 2,170.28 to 2,254.92 um, the band's height) in the same
way, so that global placement sees revision B's band and places it as
revision B does, and legalization and repair may still use the strip.
Revision B's flow is unchanged, since its core ends at that edge.

The trial ran the base's placement, tree and global route stages at three
threads from run 060's floorplan (commit 7b854e4 with the change), in a
build folder of its own beside run 060's detailed routes. Run 059 showed
that the first global route does not depend on the thread count; the
placement gave run 060's global placement checksum again at three threads
in run 062, but this trial's placement is a new one, so its figures compare
with run 060's as one placement against another.

Placement after the tree (cell area by region, um2)
----------------------------------------------------

=================================== =============== ===============
Region                              Run 060         Trial
=================================== =============== ===============
plane 0's pixel buffer in the strip 16,413          0
mixer in the strip                  27,045          43,890
mixer in the east column            24,209          2,814
band west of the CLUTs, in all      408,492         428,899
=================================== =============== ===============

Figures (base)
--------------

====================================== ================= =================
Figure                                 Run 060           Trial
====================================== ================= =================
floorplan check                        pass              pass
band density after the tree           70.1%             69.8%
(squares over 62%)                     (79 of 102)       (76 of 102)
first global route, total overflow     1,103             580
met1 / met2 / met3 / met4 / met5       351 / 254 / 265   152 / 151 / 147
                                       / 175 / 58        / 110 / 20
global wire length                     3,901,646 um      3,728,428 um
report overflow over CLUT 0            544               76
report overflow in the strip           255               29
slew / capacitance violations at the   430 / 26          367 / 18
repair after global routing
setup endpoints / WNS before repair    73 / -1.002 ns    160 / -1.326 ns
setup WNS after repair                 +0.025 ns         -0.871 ns
(global-route parasitics)                                (scan_out[6], 3
                                                         endpoints)
hold endpoints found                   73                68
diodes / jumpers, five rounds          6,806 / 1,194     6,288 / 1,175
antenna nets left                      77                41
stage time (global route)              10 min (8        20 min (three
                                       threads)          threads)
====================================== ================= =================

The base's first global route now has less overflow than revision B's
(652), its overflow over CLUT 0 and in the strip fell by 86% and 89%, and
the antenna nets left after repair almost halved. The change is kept and
enters the next full build.

The repair after global routing closes every internal path but leaves
three ``scan_out`` paths at up to -0.87 ns against the tester's budget,
where run 060's repair closed them all. The scan chains are reordered by
clock arrival after the tree, so their ends, and the distance from them to
the ``scan_out`` pins on the west edge, move with every placement (see the
``slack`` row in ``signoff/pending``). Revision B's first route is 652 with
or without this change; the remaining overflow of both revisions lies in
the band west of the CLUTs near the AXI channel's mouth, in the north edge
channel and over the first north macro, over CLUT 0 and in the channel
under the CLUTs.
