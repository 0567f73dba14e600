Run 040: the strip above CLUT 0 kept free during global placement (trial, not kept)
===================================================================================

The door-cut report now lists the nets that cross the CLUT column's west
edge by the unit that drives them and the units that read them, traced
through buffers, and each unit's cell area on the two sides (``make
door-cut``, commits 589e6fe and 245bb42). On run 039's databases after the
tree (the same as run 037's) the largest groups are nets inside one unit::

   base:  94 u_pixel_buffer0 -> u_pixel_buffer0, 67 and 50 inside the two line
          buffers' units, 43 inside u_clut0, 34 inside u_dlp1, 27 inside u_mixer
   B:     76 u_pixel_buffer0 -> u_pixel_buffer0, 65 and 48 inside the line
          buffers' units, 59 inside u_clut1, 42 inside u_clut0, 22 inside u_mixer

The line buffers' and the CLUTs' own nets cross because their SRAMs lie on
both sides of the edge (the covered south macros' read data, the CLUTs'
write queues west of the edge and their write pins under them). Plane 0's
pixel buffer, though, is one unit that the placer splits: after the tree,
55,248 um2 of it lie west of the edge and 28,049 um2 in the strip above the
CLUTs (base; 57,922 and 24,770 um2 in revision B). This trial keeps that
unit west.

The trial
---------

A region for the unit stops global placement (GPL-0301, run 035), so the
trial blocks the strip above CLUT 0 instead, between the CLUT's capture rows
and the north macros' capture rows (x 992.44 to 1472.22 um, y 917.58 to
985.88 um), for global placement only, as the flow already blocks the
capture rows of the CLUT channel and the driver rows: the blockage joins
that list, and global_place_hooks.tcl removes it after global placement, so
legalization, repair and the tree may use the strip. The change, in a clone
of commit 6228d7a with its own build folder, added to
flow/scripts/read_path.tcl just before its last line::

   set strip_box [list $clut0_x [expr {$clut_top + 2.0 + 4 * 2.72}] [expr {$clut0_x + $clut_width}] [expr {$band_top - 2.0 - 4 * 2.72}]]
   lassign $strip_box x0 y0 x1 y1
   set blockage [odb::dbBlockage_create $block [expr {round($x0 * $plan_dbu)}] [expr {round($y0 * $plan_dbu)}] \
       [expr {round($x1 * $plan_dbu)}] [expr {round($y1 * $plan_dbu)}]]
   lappend blocked [$blockage getId]

Both revisions ran from synthesis through the tree stage and ORFS's global
route at their usual thread counts, with ``ROUTE_WITH_OVERFLOW=1``, and were
stopped once global routing had reported its congestion.

Result
------

=============================================== ============= =============
After the tree and at global route              Base          Revision B
=============================================== ============= =============
nets across the edge, run 039                   510           504
nets across the edge, trial                     460           444
cells west of the edge, run 039 (um2)           369,582       394,372
cells west of the edge, trial (um2)             382,720       406,889
cells in the strip, run 039 (um2)               56,666        58,027
cells in the strip, trial (um2)                 37,029        34,516
global-route wire length, run 039 (um)          4,690,468     4,585,070
global-route wire length, trial (um)            4,810,383     4,804,476
global-route overflow, run 039                  13,374        15,490
global-route overflow, trial                    16,029        24,538
=============================================== ============= =============

Overflow by layer in the trial (run 039 in brackets)::

   base  met1 4,787 (3,976)  met2 6,733 (5,753)  met3 2,100 (1,322)  met4 2,221 (2,171)  met5 188
   B     met1 6,461 (4,063)  met2 10,906 (7,029)  met3 3,096 (1,296)  met4 3,822 (2,968)  met5 253

Plane 0's pixel buffer stayed west of the edge (all of it in revision B;
6,052 um2 in the strip's east half in the base), and its own nets across the
edge fell from 94 to 56 (base) and from 76 to none (B).
But plane 1's pixel buffer, pushed aside, now has 40 (base) and 44 (B) nets
across the edge, the wires got 2.6% and 4.8% longer, and the west part of
the band, already the densest, took another 13,000 um2 of cells: the
overflow rose on every layer. Fewer nets across the edge did not pay for a
denser west band, so the trial was not kept, and the flow is unchanged.
The trial's build folder was removed after the figures were taken from its
logs.
