Run 045: the first thinner power grid in the flow (stopped after global routing)
================================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit e5bb14b, in the project's
build folder, base at eight threads and revision B at four. The commit put
into the flow the north read edges of run 043, the power grid of run 044's
fifth row (met4 straps 1.6 um wide at a pitch of 54.28 um, met5 straps 3.2 um
wide at 54.4 um) and the pin fix of run 044 (north met4 pins clear of the
straps of both nets). The run was stopped by hand once both revisions had
reported global routing, because the trial of run 044's last row (met4
straps of 3.2 um at 108.56 um) had meanwhile given a further 8% on the same
database; run 046 builds that grid.

================================== ============= =============
Global route after the tree        Base          Revision B
================================== ============= =============
run 042 (first grid)               8,887         8,653
run 044 (north read edges)         8,117         7,976
run 045 (this run)                 6,097         5,850
================================== ============= =============

Tool lines (base, then revision B)::

   Total           853005        446351           52.33%            15 / 14 / 6097
   Total           750154        428298           57.09%            16 / 16 / 5850

Placed on its own floorplan, the grid of run 045 cut the overflow by 25% and
27% against run 044, close to the 28% that the trial on run 042's placement
gave, so the trial's method predicts the flow's result on this design.
