Run 061: the base's CLUTs 110 um from its own east edge (trial at global route, not kept)
=========================================================================================

The CLUTs are placed 110 um west of revision B's east edge in both
revisions (``flow/scripts/floorplan_plan.tcl``), so the base, whose core is
84.64 um wider, has an east column of 194.64 um. In run 060 the first
global route of the base ended with 1,103 overflow against 652 in revision
B, although the base is the larger outline. The placements show why: after
the tree the base has 16,413 um2 of plane 0's pixel buffer in the strip
above the CLUTs and the mixer split between the strip (27,045 um2) and the
wide east column (24,209 um2), where revision B has none of the pixel
buffer in the strip and the mixer almost wholly in it (43,524 um2). The
pixel buffer talks only to units west of the CLUTs, so its nets cross CLUT
0 and the strip. Run 060's base route had 544 report overflow over CLUT 0
and 255 in the strip, against 101 and 91 in revision B.

Change tried
------------

The base's CLUT column placed 110 um from the base's own east edge, 84.64
um further east than revision B's, with the CLUT channel, the strip and
their routing boxes moving with it. Revision B is unchanged. The trial ran
the base's floorplan, placement, tree and global route stages at three
threads from run 060's netlist in a build folder of its own, beside run
060's detailed routes.

Figures (base, against run 060)
-------------------------------

====================================== ================= =================
Figure                                 Run 060           Trial
====================================== ================= =================
floorplan check                        pass              pass
band density after the tree            70.1%             69.3%
first global route, total overflow     1,103             682
met1 / met2 / met3 / met4 / met5       351 / 254 / 265   154 / 234 / 119
                                       / 175 / 58        / 134 / 41
global wire length                     3,901,646 um      3,744,443 um
report overflow over CLUT 0            544               148
report overflow in the strip           255               64
slew / capacitance violations at the   430 / 26          377 / 23
repair after global routing
setup WNS after that repair            +0.025 ns         -0.197 ns
(global-route parasitics)                                (scan_out[5])
diodes / jumpers, five rounds          6,806 / 1,194     7,028 / 1,349
antenna nets left                      77                66
stage time (three threads)                               26 min
====================================== ================= =================

The base's overflow came down to revision B's level, and the overflow over
CLUT 0 and in the strip by three quarters. The change is not kept, because
the architecture's floorplan section has both revisions share the macro
positions, with revision B moving only the east column and the east pins;
placing the base's CLUTs on their own would change that plan. It stays a
finding for the floorplan: the base's extra width in the east column costs
it about 400 overflow.
