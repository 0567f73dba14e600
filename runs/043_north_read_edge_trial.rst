Run 043: the north macros' read edges on the global-routing grid (trial, not yet in the flow)
=============================================================================================

The flow snaps every SRAM's top edge to 0.8 um above a multiple of the
global router's 6.9 um grid, where the kit's notes for sky130hd found an
SRAM's pins to route (2.5 and 3.6 um overflowed). In the south row and at
the CLUTs the top edge is the read edge, which faces the band. The north
macros stand mirrored (MX), so their read edges are their bottom edges, at
998.76 um, which lie 1.74 um into their grid row (5.16 um above a multiple
of 6.9 um), while their top edges, which face the north edge channel, got
the 0.8 um.

The trial moved the north row up by 0.94 um, so that its read edge sits
0.8 um inside its grid row as seen from the macro (6.1 um above a multiple
of 6.9 um), in a clone of commit 604cf48 with its own build folder. The
change, in flow/scripts/floorplan_plan.tcl::

   -set north_top [sram_top_below [expr {$core_y1 - $edge_channel}]]
   -set north_bottom [expr {$north_top - $line_height}]
   +set north_bottom [expr {floor(($core_y1 - $edge_channel - $line_height - 6.1) / 6.9) * 6.9 + 6.1}]
   +set north_top [expr {$north_bottom + $line_height}]

The north edge channel stays above its budget (26.3 to 25.4 um against
24.48 um), and the band grows from 542.56 to 543.50 um. Both revisions ran
from synthesis through the tree and ORFS's global route (ten extra
iterations, overflow allowed) at their usual thread counts, and were stopped
once global routing had reported.

=============================================== ============= =============
At global route, after the tree                 Base          Revision B
=============================================== ============= =============
overflow, run 042                               8,887         8,653
overflow, trial                                 8,117         7,976
wire length, run 042 (um)                       4,264,317     4,083,647
wire length, trial (um)                         4,193,751     4,075,926
worst setup slack after the tree, run 042 (ns)  +0.054        +0.115
worst setup slack after the tree, trial (ns)    -0.070        +0.142
=============================================== ============= =============

Overflow by layer in the trial (run 042 in brackets)::

   base  met1 1,982 (2,051)  met2 2,893 (2,123)  met3 1,534 (1,992)  met4 1,453 (2,502)  met5 255 (219)
   B     met1 2,428 (2,851)  met2 2,222 (2,214)  met3 2,019 (1,929)  met4 1,090 (1,447)  met5 217 (212)

The overflow fell by 9% (base) and 8% (revision B), most of it on met4,
with met3 in the base and met1 in revision B, while met2 rose by 770 in the
base. The move also gives the placer a
slightly taller band, so every cell moved and part of the change may come
from the new placement; one sample of each revision was run. The change is
not in the flow yet, because every figure in the README comes from run 042's
build of the committed flow and a whole rebuild of both revisions takes
about three hours. It is the first change to try in the next full build, with
the CLUTs' write edges (3.4 um into their grid row, which their top edges'
0.8 um fixes) left as they are. The trial's build folder was removed after
the figures were taken from its logs.
