Run 059: met2 derated over the rows only (trial at global route)
================================================================

The global router's layer adjustments (``flow/scripts/route_layers.tcl``)
derate met1 by 45% over the rows only, since the routing channels have no
cells and the specification's wire budgets count their tracks in full, but
derate met2 by 35% everywhere, because a region adjustment on met2 had
wrapped the capacity of some tiles to tens of millions of tracks in an
earlier trial route. The channels that the nets between the band and the
edge channels must climb (the riser, the AXI channel, the row gap and the
row ends) and the CLUT channel are vertical openings, where met2 is the
lower of the two vertical layers, so the uniform derate took about a third
of their met2 tracks for a pin access that they do not have. Run 058 showed
that the overflow over the north macros comes from nets that find those
openings full.

Every route of this trial is the flow's global route stage (ORFS's step
with the flow's hooks and ``ROUTE_WITH_OVERFLOW=1``) on run 057's
``4_cts.odb`` (commit 8e02066) in a build folder of its own, at three
threads beside run 057's detailed routes; each was stopped after its first
global route unless said otherwise. The base's first global route with the
committed adjustments gives 1,555 overflow at three threads, the same
resource, demand and overflow as at the flow's eight, so the first global
route does not depend on the thread count and these routes compare with
run 057's.

Variants
--------

1. met2 not derated globally and derated by 35% by region over the same
   row areas as met1 (flow/scripts/route_estimate.tcl on revision B): the
   met2 resource came out as 86,313,139 tracks in place of 181,341, the
   wrap seen before. With the uniform derate it is not seen.
2. The same, with each row area's met2 box shrunk by one tile (6.9 um) on
   every side: no wrap, revision B 460 overflow. But the ring of tiles at
   every row area's edge then has no met2 derate, cells and all.
3. Only the tiles that lie wholly over the rows derated: revision B 641,
   but the row areas less than a tile high (the driver rows and the capture
   rows) then have no met2 derate at all.
4. A row area's edge that has a macro within one tile beyond it stops at
   the last tile wholly over the rows; every other edge stays where the rows
   end, so the tiles shared by rows and a channel are derated as rows: no
   wrap, 30 (revision B) and 34 (base) edges moved off a macro's tiles.
   The tiles that a row area shares with a macro are the ones whose
   capacity the macro's obstruction already cuts; that the wrap came from
   them is inferred from variants 1 and 4, not read in the router's code.

Figures (variant 4 against run 057)
-----------------------------------

================================================ ================= =================
Figure, first global route after the tree        Base              Revision B
================================================ ================= =================
met2 resource (tracks)                           203,667 ->        181,341 ->
                                                 235,535           205,216
total overflow                                   1,555 -> 1,103    961 -> 652
overflow met1 / met2 / met3 / met4 / met5        372 / 330 / 505   246 / 221 / 255
(run 057)                                        / 252 / 96        / 198 / 41
overflow met1 / met2 / met3 / met4 / met5        351 / 254 / 265   163 / 136 / 175
(variant 4)                                      / 175 / 58        / 160 / 18
congestion-report entries over a macro           1,064 -> 495      702 -> 194
entries in the CLUT strip, the band west of      500 -> 449        374 -> 283
the CLUTs and the CLUT channel
wire length (um)                                 3,926,327 ->      3,735,791 ->
                                                 3,901,646         3,767,641
================================================ ================= =================

Revision B's stage with variant 4 was also run to its end (repair after
global routing, incremental routes and the five antenna rounds; three
threads, 17 min), against run 057's same stage:

================================================ ================= =================
Figure, revision B                               Run 057           Variant 4
================================================ ================= =================
slew / capacitance violations at the repair      382 / 10          392 / 9
buffers inserted / cells resized                 292 / 100         297 / 105
setup WNS after repair_timing (global-route      -0.948 ns         -0.700 ns
parasitics)
endpoints that the hold repair found             79                65
antenna violations at the first round            1,309             1,395
antenna diodes from the five rounds              6,931             6,504
nets still breaking an antenna rule              43                28
================================================ ================= =================

What it means
-------------

With met2 counted in full in the channels, the router moves most of the
nets that crossed a macro into the openings beside it: overflow over the
macros falls by a half (base) and by almost three quarters (revision B),
and the total by 29% and 32%. What is left lies mostly in the band: the
strip above the CLUTs, the band west of them and the channel under them.
It does not reach zero overflow, so the default flow still stops at global
routing. Variant 4 goes into the flow for the next full build; run 057's
layouts were built before it and are not changed by it.
