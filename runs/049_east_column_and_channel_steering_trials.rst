Run 049: the east column's width, and buffers at the channel feet (trials)
==========================================================================

Two ideas were judged at global routing, each on the committed flow of run
048 (commit 8fa879b) with one change, in build folders of their own, at the
flow's thread counts (eight for the base, four for revision B). Global route
is the flow's own stage after the tree, with ten extra iterations and
overflow allowed (``ROUTE_WITH_OVERFLOW=1``). The figures below are the
stage's final congestion report, the overflow by floorplan region from its
congestion report (the same region split as runs 044 to 048), the signal
nets whose route guides run inside a macro, ``make door-cut`` and ``make
density`` after the tree. The east column of 110 um went into the flow
(commit 441ef40), and run 050 builds it.

Why the east column
-------------------

Reading run 048's global route of revision B net by net (a script that sums,
for every net, the guide length inside each macro, by layer direction, and
names the region of each pin) showed three kinds of detour. Nets between the
west part of the band and the strip above the CLUTs cut across CLUT 0, or
ran up into the north row and back (``net5229``: from 821 um to 1,437 um in
the strip by way of met2 and met1 130 um inside ``u_line_buffer0/u_ram1``).
Scan stitches and a few other nets joined the west part with the east column
over both CLUTs. And 28 of the 174 nets between the band and the north edge
channel went straight over the north row. The first two are the CLUT
column's west edge (the specification's binding cut). After run 048's tree,
``make door-cut`` found 24,770 um2 of plane 0's pixel buffer in the strip
(57,922 um2 west of the edge), with 76 nets inside the unit, 23 from the
fetch arbiter and 15 to decoder 0 crossing the edge: a unit that talks only
to units in the west, in the strip because the west part was full (74% of
its area in cells), while the strip held 64% and the east column 65%. The
east column's width, 210 um in revision B and 294.64 um in the base, had been
set in the first floorplan and never derived from anything.

East column width
-----------------

flow/scripts/floorplan_plan.tcl sets the CLUTs' x from revision B's east
edge less the east column, so both revisions move together; nothing else in
the floorplan changes, and the placement, tree and route are the flow's own.

============== ======== ======== ======== ======== ======== ========= =========== ============
East column    met1     met2     met3     met4     met5     overflow  wire (um)   nets inside
(revision B)                                                                      a macro
============== ======== ======== ======== ======== ======== ========= =========== ============
210 um (048) B 2,020    1,797    1,158    511      170      5,656     4,084,869   141
150 um B       263      397      288      138      24       1,110     3,779,116   83
130 um B       136      331      174      89       23       753       3,736,701   (b)
110 um B       291      538      272      73       38       1,212     3,777,273   54
210 um (048)   1,239    2,109    1,238    534      421      5,541     4,150,846   131
base
150 um base    1,063    1,040    604      367      224      3,298     4,164,060   104
110 um base    385      465      437      178      42       1,507     3,956,315   72
============== ======== ======== ======== ======== ======== ========= =========== ============

(b) see below.

Overflow by region (horizontal / vertical), revision B:

========================= ============ ============ ============
Region                    210 um (048) 150 um       110 um
========================= ============ ============ ============
north channel             53 / 221     34 / 193     50 / 211
north row macros          574 / 745    25 / 22      85 / 194
band, CLUT strip          830 / 26     111 / 8      158 / 3
band, CLUT channel        47 / 50      1 / 29       48 / 31
CLUT macros               1,374 / 983  97 / 144     112 / 110
band, west of the CLUTs   338 / 78     215 / 39     82 / 11
south row macros          63 / 114     21 / 49      14 / 32
========================= ============ ============ ============

Base:

========================= ============ ============ ============
Region                    210 um (048) 150 um       110 um
========================= ============ ============ ============
north channel             66 / 216     32 / 217     25 / 206
north row macros          537 / 741    275 / 447    121 / 77
band, CLUT strip          960 / 39     575 / 18     223 / 4
band, CLUT channel        0 / 50       1 / 47       49 / 34
CLUT macros               908 / 1,442  708 / 481    262 / 200
band, west of the CLUTs   158 / 43     222 / 71     111 / 25
south row macros          9 / 32       24 / 46      9 / 12
========================= ============ ============ ============

After the tree (``make door-cut``, ``make density``); the pixel buffer and
mixer figures are cell area west of the edge / in the strip / in the east
column:

============================ ======================= ======================= =======================
Figure                       210 um (048)            150 um                  110 um
============================ ======================= ======================= =======================
B: nets across the west edge 504                     442                     420
B: plane 0 pixel buffer      57,922 / 24,770 / 0     72,837 / 8,711 / 0      81,295 / 0 / 0
B: mixer                     5,898 / 24,287 / 26,947 6,297 / 37,044 / 13,646 11,038 / 43,407 / 2,432
B: band cells / free area    75.3%                   74.3%                   74.4%
base: nets across the edge   510                     510                     497
base: plane 0 pixel buffer   55,248 / 28,049 / 0     57,449 / 25,422 / 0     66,641 / 16,482 / 0
base: mixer                  6,072 / 20,114 / 31,160 5,817 / 21,670 / 29,716 5,659 / 27,202 / 24,173
base: band cells / free area 70.7%                   (not read)              70.1%
============================ ======================= ======================= =======================

The global wire length fell by 7.5% (revision B) and 4.7% (base) at 110 um,
and the overflow over the macros, which had been two thirds of the total,
by 86% and 81% (3,853 to 547 and 3,669 to 681). The three widths do not give a smooth curve in revision B
(1,110 at 150 um, 753 at 130 um, 1,212 at 110 um): each is one placement,
and the global router's final overflow moves by a few hundred between
placements of the same floorplan (runs 042 and 047). The base, whose east
column is 84.64 um wider for the same logic, gains most from the narrower width
(3,298 at 150 um against 1,507 at 110 um), and the two revisions share their
macro positions, so 110 um was taken for both, before the base had been
tried at 130 um. The cell-density check still fails on both revisions (75 of
96 squares over 66% in revision B and 78 of 102 over 62% in the base at
110 um).

What remains at 110 um: about 200 vertical overflow in the north edge
channel in both revisions, in the global-routing row that holds the north
macros' write edges (1.74 um of that row lies in the macros, whose write pins
are on met4), where the tiles have a vertical capacity of 0 or 1; the strip
above the CLUTs; the tiles over the CLUTs and the north row.

Buffers at the channel feet (not kept)
--------------------------------------

flow/scripts/channel_steer.tcl (commit b63fa1a, taken out again in d013618)
ran at the start of the tree stage: every signal net between the band and an
edge channel whose ends did not all lie in the columns of one channel got a
buf_4 at the band end of the riser or of the AXI channel (in the south row,
the flank gap at the AXI channel's columns), whichever cost the net the least
detour, and the buffer took over the pins on the far side of the macro row.
On run 048's placements it added 148 buffers in revision B (north: 22 at the
riser, 79 at the AXI channel; south: 5 and 42) and 157 in the base. The trial
ran with the AXI boundary-register search of run 048, three stages deep, which
then found 4 and 6 boundary sinks in place of 5 and 7; the committed trial
script searches four stages deep.

================ ============ ============ ============ ============
Figure           B (048)      B, steered   base (048)   base, steered
================ ============ ============ ============ ============
overflow         5,656        6,593        5,541        5,754
north row macros 574 / 745    671 / 947    537 / 741    682 / 928
AXI channel      0 / 26       0 / 87       0 / 6        0 / 39
band, CLUT strip 830 / 26     941 / 23     960 / 39     1,071 / 41
CLUT macros      1,374 / 983  1,497 / 980  908 / 1,442  948 / 1,280
nets inside a    141          168          131          126
macro
wire (um)        4,084,869    4,122,108    4,150,846    4,205,653
================ ============ ============ ============ ============

The overflow over the north row went up, not down: most of it was never the
nets between the band and the edge channel but band nets that had found the
strip full and gone round over the macros, and the new buffers gathered more
pins at the two channel mouths. The change was taken out of the flow.

North row by its top edge again (trial, for the next build)
-----------------------------------------------------------

With the east column at 110 um, about 200 of the overflow left in each
revision lay in one global-routing row of the north edge channel, the row
that holds the north macros' top edges. Those macros are mirrored, so the
top edge is their write edge, with the write pins on met4, and since run 044
it stands 1.74 um above a multiple of 6.9 um, because the flow places the
north row by its read (bottom) edge (run 043). The vertical edges of that
row had a capacity of 0 or 1. The sign-off tool's closing guide ('signoff help closing', sky130hd at size) records for
sky130hd SRAMs that a top edge 0.8 um above a multiple of 6.9 um routed and
2.5 and 3.6 um overflowed; it says nothing of bottom edges. The trial placed
the north row by its top edge at 0.8 um above a multiple of 6.9 um, as
before run 044, so 0.94 um lower, with its read edge 5.16 um above a
multiple (worktree at commit 441ef40 with that one change; eight and four
threads).

==================================== ============= ============= ============= =============
Figure                               B, 110 um     B, top edge   base, 110 um  base, top edge
==================================== ============= ============= ============= =============
overflow                             1,212         961           1,507         1,555
north channel (H / V)                50 / 211      43 / 31       25 / 206      14 / 26
write-edge row, vertical             205           26            (a)           (a)
rows at the read edge, both ways     63            47            93            118
north row macros                     85 / 194      39 / 105      121 / 77      151 / 140
band, CLUT strip                     158 / 3       175 / 0       223 / 4       288 / 12
CLUT macros                          112 / 110     139 / 153     262 / 200     309 / 255
nets inside a macro                  54            52            72            72
wire (um)                            3,777,273     3,735,791     3,956,315     3,926,327
==================================== ============= ============= ============= =============

(a) within the north channel figure. The read-edge figure sums the overflow
of both directions in the five global-routing rows from 979.8 to 1,007.4 um.

The north channel's vertical overflow fell from 211 to 31 and from 206 to
26, the write-edge row's in revision B from 205 to 26, while the rows at the
read edge went from 63 to 47 in revision B and from 93 to 118 in the base. The totals move by
the rest, which differs from placement to placement by a few hundred, as the
three east-column widths showed; run 043's gain from the read-edge alignment
(8,887 to 8,117 and 8,653 to 7,976, one placement each) lay within that
spread. Run 050, the full build with the east column at 110 um, had started
before this trial, and the project's figures come from it; the change went
into the flow after run 050 (commit 107f660), with the floorplan check
testing every macro's top edge in place of every read edge (it passes on
this trial's placed databases of both revisions and fails on run 050's,
whose north top edges stand 1.74 um above a multiple of 6.9 um). No full
build has used it yet.
