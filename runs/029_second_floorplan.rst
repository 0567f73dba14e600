Run 029: the second floorplan and the drawn clock tree, judged at global route
==============================================================================

The second floorplan keeps the first one's topology and removes the causes
that run 027 found (specification, Floorplan). Each attempt below was taken
from the saved synthesis of run 026's netlist through floorplan, placement
and the tree, and judged at global route by flow/scripts/route_estimate.tcl
(50 congestion iterations, overflow allowed, so that it ends with a report)
and by the project's clock and density scripts on the tree's database, with
parasitics estimated from the placement. Revision B, the tighter outline,
went first. Places and trees ran at eight threads (four for the routability
attempt), the estimates at four. No attempt went on to detailed routing,
because none ended global route without overflow.

Outline
-------

The outline now counts the scan-replaced netlist::

   outline: 395851 um2 of synthesized cells, 463922 um2 with scan flip-flops
   outline: 463922 um2 of cells, 2088656 um2 of macros, core 2157.86 x 1425.28 um (524 rows), 47.0% of the core less macros
   outline: revision B core 2157.86 um wide (4691 sites), 82.34 um narrower than the base

The floorplan check reads 46.98% for revision B against 47% within one site
(0.03%), and the die areas are 3,296,570 um2 (base) and 3,177,010 um2
(revision B), under the specification's 3,316,000 and 3,190,000 um2.

Attempts
--------

================================ ========== ========== =========== ============ ==========
Attempt                          GR         Over the   Signal nets Band density Setup after
                                 overflow   macros     across a    after tree   tree (flow)
                                            (tiles)    macro
================================ ========== ========== =========== ============ ==========
run 027, first floorplan (B)     82,939                            81.7% (west)  -0.38 ns
1: second floorplan, stock       52,881     22,687     553                      -0.40 ns
   leaves below the drawn trunk
2: project's leaf levels, L0     39,674     21,040     452         70.0%        +0.22 ns
   beside each driver
3: as 2, routability-driven      54,989                636         69.1%        -1.44 ns
   placement
2 on the base revision           33,221     21,285     404         65.7%        +0.01 ns
4: as 2, with two driver rows    16,070     14,810     214                      +0.23 ns
   beside each macro row
================================ ========== ========== =========== ============ ==========

Attempt 2 on revision B, by layer::

   met1            166334        132562           79.70%             6 /  1 / 11668
   met2            173433        163261           94.13%             2 /  7 / 19211
   met3            190495        142881           75.01%            11 /  1 / 3994
   met4            115083         70165           60.97%             2 /  3 / 4045
   met5             26823         15387           57.36%             1 /  1 / 756
   Total           672168        524256           77.99%            22 / 13 / 39674

and by region (overflow of the report's 20,000 markers, revision B, then
the base)::

   region                          B      base
   north row macros             9,068    9,853
   CLUT macros                  5,394    6,509
   south row macros             (rest)   4,733
   band, west of the CLUTs      2,029    1,172
   band, CLUT strip             1,141    1,456
   band, CLUT channel             285      227
   AXI channel                    171      132
   north riser                     89      121

Diagnosis
---------

Half of the overflow lies on tiles over the macros, where met1 to met4 have
no capacity, and 400 to 550 signal nets cross a macro. The nets that cross
are of two kinds. Nets of the band itself (the return buffers' write data,
the list processors' per-line state to the mixer, the covered macros' read
data) detour over the CLUTs and the rows because the band's vertical tracks
are nearly used up (met2 at 94% in B) and the strip above the CLUTs, the
only corridor from the west of the band to the mixer besides the CLUT
channel, overflows. And nets to the SRAMs' write edges and flanks, whose
input drivers the repair placed in the band below the macro, because the
edge channels have no rows: the 0.15 ns slew limit on SRAM inputs asks for
a driver beside each pin, and the legalizer put it 400 um away.

After the tree and repair the band holds 70.0% of its free area in cells in
revision B and 65.7% in the base (521,802 and 519,143 um2, taps 12,776 and
13,557 um2 included), against caps of 66% and 62%. The band's free area is
745,203 um2 in revision B: the CLUT channel, the gap between the CLUTs and
the macro halos are not placement area. 0.464 mm2 of cells, 0.013 mm2 of
taps and the 0.045 mm2 that the tree and repair added fill it to 70% on
average, so no placement meets the cap in every square.

The routability-driven placer inflated the cells by 47% and still ended
with more overflow and 1.4 ns of setup loss, so it stays off.

Attempt 4 gave each edge channel two rows beside its macro row for the SRAM
input drivers (the channel grew from 19.04 to 24.48 um, the band shrank to
535.66 um and the CLUT strip to 87.16 um). The repair's drivers then sat
beside the write edges, and overflow fell to 16,070, with the band's own
overflow down to 343 west of the CLUTs and 429 in the strip::

   met1            166584        122285           73.41%             4 /  1 / 5580
   met2            173549        140699           81.07%             1 /  3 / 6311
   met3            190414        132284           69.47%             4 /  1 / 1207
   met4            113537         56881           50.10%             1 /  2 / 2649
   met5             26823         13558           50.55%             1 /  0 /  323

Of the 214 nets that still crossed a macro, twelve were AXI read-data nets
whose port buffers the legalizer had put into the new driver rows beside the
AXI channel, over the macros' corners, and a few were clock-gate enables
whose gate the leaf script had moved to its bank's centre, which fell into
the capture rows under the CLUTs. The next run keeps the driver rows 30 um
clear of the AXI channel and the clock cells in the band.

The clock tree
--------------

=================================== ============ ========== ==============
Tree (revision B, placed)           Insertion    Skew       Hold buffers
                                    (ss, late)              after repair
=================================== ============ ========== ==============
trunk with taps, stock leaves       6.96 ns      3.81 ns    2,190
trunk without taps, stock leaves    6.24 ns      3.33 ns
project's leaf levels               6.84 ns      3.99 ns
same, L0 beside each driver         5.81 ns      2.99 ns    21
same on the base                    5.15 ns      2.26 ns    1,003
=================================== ============ ========== ==============

The earliest sinks arrive at about 2.8 ns (line-buffer capture registers and
SRAM clock pins behind a plane-gate clone and three leaf levels). The latest
are registers behind a plane gate and an inferred gate in series (the CLUT
write queues and the list processors' CLUT write data), whose bank is spread
over the slice: from the plane gate's L0 buffer through the inferred gate
and its bank leaf takes 2.6 ns. The specification's change that moves such
banks to the ungated clock removes the second gate (run 028). The stock
tree builder put a root buffer and two or three H-tree levels under every
driver, so its leaves were replaced by the project's three fixed levels.

Not run
-------

No detailed route, extraction or sign-off of the second floorplan. The
figures above rest on placement parasitics and on the SRAMs' typical-only
views, so the clock figures are estimates.
