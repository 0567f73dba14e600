Run 071 (trial, not kept): timing-driven global placement without its kept buffers
=================================================================================

Revision B at six threads in a build folder of its own, from commit
61e7490 with one change to ``flow/config.mk``: ``GPL_KEEP_OVERFLOW = 0``,
so that both timing-driven iterations of global placement revert their
repair (``virtual: true``) in place of keeping its buffers. Run 070 had
read that about four fifths of the first global route's capacity-0
overflow lies on nets of those buffers (``place*``), which sit in the band
west of CLUT 0 and drive registers above CLUT 0 or in CLUT 1's capture row.
Judged at the first global route; stopped during the repair after it.

============================================ =================== ===================
Figure, revision B                           Run 069             Run 071
============================================ =================== ===================
buffers kept by global placement             1,155 + 180         0 (reverted)
buffers of the repair after placement        272                 1,382 in 802 nets
HPWL after detailed placement                1,773,949 um        1,767,579 um
first global route overflow                  2,393               1,837
  met1 / met2 / met3 / met4 / met5           732 / 794 / 544 /   513 / 567 / 447 /
                                             269 / 54            289 / 21
wire length                                  3,884,486 um        3,992,898 um
last extra iteration: entries / overflow     1,835 / 2,200       1,377 / 1,644
  of it in tiles of capacity 0               1,397               1,030
capacity-0 nets named in the database, by    ``place`` 52 / 963, ``wire`` 32 / 443,
driver (nets / overflow)                     ``wire`` 5 / 105,   clock 7 / 140,
                                             clock 4 / 71        other repair 6 / 63
============================================ =================== ===================

The overflow fell by a quarter, but the capacity-0 share stayed near two
thirds: the repair after placement now buffers the same long nets, puts its
``wire`` buffers along their straight routes across CLUT 0, and
legalization moves them to the nearest rows, in the band west of CLUT 0 or
the strip above it (``u_mixer/u_plane1/wire8469`` at x = 1,060 um,
y = 721 um drives registers at y = 925 um above CLUT 0; three buffers of
``u_clut0/u_ram`` in the strip drive CLUT 0's capture row under it). So the
cause is the placement of connected logic on both sides of CLUT 0, in the
band west of it, the strip above it and its capture row, whatever buffers
the long nets; which buffer repair runs only moves the buffers. Not kept:
the overflow stays three times run 060's, and a change of the shared
configuration would also make the base's routed layout of run 070 stale.
