Run 046: met4 straps at a quarter of the first count (stopped in detailed routing)
===================================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 68b658c, in the project's
build folder, base at eight threads and revision B at four: the power grid of
run 044's last row (met4 straps 3.2 um wide at a pitch of 108.56 um, met5
straps 3.2 um wide at 54.4 um), with the north read edges and the pin fix of
runs 044 and 045.

================================== ============= =============
Global route after the tree        Base          Revision B
================================== ============= =============
run 042 (first grid)               8,887         8,653
run 045 (met4 at 54.28 um)         6,097         5,850
run 046 (this run)                 6,026         5,066
================================== ============= =============

Tool lines (base, then revision B)::

   Total           857378        446318           52.06%            13 / 13 / 6026
   Total           754547        429219           56.88%            17 / 15 / 5066

By the floorplan's regions (horizontal + vertical), revision B's overflow now
lies over the CLUTs (1,868), over the north row (1,073), in the strip above
the CLUTs (740), in the band west of the CLUTs (436), over the south row (294)
and in the north edge channel (314, of which 247 vertical on tiles at the
north macros' write edges, which the north row's move to the read-edge grid
put 1.74 um into their grid row); the base's over the CLUTs (2,494), over the
north row (1,433) and in the strip (1,124).

The floorplan check, run by hand on both revisions' placed databases while
the router ran, failed on one item: 14 north pins on met4, ``clk_core`` among
them, lay within 0.3 um of a met4 strap::

   clk_core at x 751.03 to 751.33 um within 0.3 um of a met4 strap at 751.42 to 754.62 um
   FAIL  no met4 signal pin within 0.3 um of a met4 strap (14 found, 142 straps)

Those straps are not the grid's regular ones, which the pin script avoids:
the power grid adds a VSS and a VDD strap of its own inside the clock hole
under ``clk_core`` (the placement hole in the north edge channel for the
trunk's first buffer), because with the regular straps 27.14 um apart none of
one net crosses the hole's 24 um of rows any more; at 13.57 um a strap of each
net did. The grid centres them in the hole, which is centred on ``clk_core``.
The run was stopped at the start of detailed routing, and the pin script now
lays the north slots out twice: once to find ``clk_core``, then with no met4
slot within 20 um of it, and stops the flow if the hole would leave that zone
(commit ac025df). On a floorplan of revision B at that commit no met4 signal
pin lies within 0.3 um of a met4 strap, ``clk_core`` is a met2 pin at
754.10 um, and the north pins span 737.1 to 781.8 um of the 728.2 to
786.1 um window. Run 047 builds it.
