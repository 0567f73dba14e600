Run 057: the repair after global routing in the overflow mode, both revisions through sign-off
=============================================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 8e02066, base at eight
threads and revision B at four, started at 04:52 on a new build machine
with an empty build folder, so every stage ran from synthesis. Against run
053 (commit 89337d9) the flow has one change: with ``ROUTE_WITH_OVERFLOW=1``
the global route stage now runs ORFS's repair of design rules and timing
with the global route's parasitics (``SKIP_INCREMENTAL_REPAIR`` is no longer
set), which runs 027 to 056 skipped in that mode, so that no repair saw more
than the placement's parasitics. Run 055 had tried that repair on run 053's
trees at global routing only. The ECO round stayed off (``ECO=0``).

Synthesis to the tree
---------------------

Synthesis, floorplan, placement and the tree took about ten minutes. Run
053's databases were not kept on the new machine, so their checksums could
not be compared; the first global route gave run 053's figures again
(1,555 and 961 overflow, the same resource and demand), and the repair
after it found and did exactly what run 055 reports for run 053's trees,
so by these figures the trees are run 053's.

Global route and the repair after it
------------------------------------

============================================== ======================= =======================
Figure                                         Base                    Revision B
============================================== ======================= =======================
overflow of the first global route             1,555                   961
slew / capacitance violations at the repair    421 / 29                382 / 10
cells resized, buffers inserted                128, 344 in 418 nets    100, 292 in 386 nets
setup WNS before / after repair_timing         -0.862 / -0.081 ns      -1.091 / -0.948 ns
(global-route parasitics)
hold endpoints found / WNS after the repair    86 / -0.199 ns          79 / -0.094 ns
antenna violations at the first round          1,366                   1,309
jumpers / diodes from the five rounds          1,147 / 6,975           1,104 / 6,931
nets still breaking an antenna rule            70                      43
stage time                                     10 min 15 s             14 min 30 s
============================================== ======================= =======================

The incremental routes after the repair print no overflow total in this
ORFS version (as in run 055), so this run does not say how much overflow the
repair's 344 and 292 buffers added. Run 053's five antenna rounds had left
7,847 and 7,241 diodes.
