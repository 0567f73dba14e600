Run 055: the repair after global routing on run 053's trees (trial)
===================================================================

Run 053 showed that the timing and electrical misses stay where they are
when the route's shorts fall by 99%, and that no repair in the flow sees
routed or globally routed wires: the tree stage repairs with the placement's
parasitics, and ``ROUTE_WITH_OVERFLOW=1`` sets ``SKIP_INCREMENTAL_REPAIR``,
which skips ORFS's repair of design rules and timing after global routing.
This trial ran ORFS's global route step with that repair
(``SKIP_INCREMENTAL_REPAIR=0`` on the command line) on run 053's
``4_cts.odb`` of both revisions, in a worktree of commit a4aea6a, base at
eight threads and revision B at four, by hand beside the documents of run
053. It was judged at global routing only; nothing was routed in detail or
signed off.

Figures
-------

The first global route is run 053's (1,555 and 961 overflow). The repair
then times with the global route's parasitics:

========================================== ======================= =======================
Figure                                     Base                    Revision B
========================================== ======================= =======================
slew / capacitance violations found        421 / 29                382 / 10
repair_design: cells resized, buffers      128, 344 in 418 nets    100, 292 in 386 nets
setup WNS before / after repair_timing     -0.862 / -0.081 ns      -1.091 / -0.948 ns
endpoints with setup violations            69                      40
worst endpoint after the repair            scan_out[5]             scan_out[7]
hold WNS before / after                    -0.199 / -0.199 ns      -0.205 / -0.094 ns
stage time                                 7 min 54 s              about 9 min
========================================== ======================= =======================

The global route's parasitics put the worst setup path at -0.86 ns (base)
and -1.09 ns (revision B) before the repair, where sign-off's extraction of
run 053's routed wires gives -5.34 and -1.42 ns. The base's worst sign-off
path ends at ``u_line_buffer1/u_ram2``'s address pin: that net is driven by a
buf_1 (``wire6228``), has a 236 um bounding box, 23 antenna diodes and
445.6 fF in the extraction, about nine times what its bounding box would
carry at the extraction's mean of 0.21 fF/um, so its route is detoured, and
the 23 diodes show that the global route already was. The repair after
global routing would size or buffer such a net only as far as the global
route's length shows it.

The incremental global routes of the repaired nets print no overflow total
in this ORFS version, so the trial does not say how much overflow the
repair added. The antenna rounds that follow found 1,366 (base) and 1,309
(revision B) violations at their start, against 1,343 and 1,298 in run 053,
and the base's five rounds inserted 6,975 diodes against run 053's 7,847.

What it means
-------------

The repair after global routing removes most of what the global route's
parasitics can see, and the base's setup at that estimate falls from -0.86
to -0.08 ns, but it does not see the detours of the detailed route, which
carry the worst sign-off paths. Taking it into the flow's overflow mode is a
change for a full build (about 3 h 35 min) with sign-off's figures as the
judge; the ECO round against sign-off's extraction (run 054) is the repair
that sees the routed wires.
