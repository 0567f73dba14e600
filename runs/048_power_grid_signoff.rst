Run 048: the thinner power grid, both revisions through sign-off
=================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 67dece4, in the project's
build folder, base at eight threads and revision B at four, in 3 h 0 min
with the own checks (synthesis kept from run 042, every later stage redone). Against
run 042 (commit 1d56095) the flow has:

- the north row placed by its read edges on the global-routing grid (runs
  043 and 044);
- a power grid with fewer, wider straps: met4 3.2 um wide at a pitch of
  108.56 um, met5 3.2 um wide at 54.4 um in VSS/VDD pairs 6.8 um apart, one
  pair along the north edge channel (runs 044 to 047);
- north pins clear of the straps of both nets and of the clock hole, and the
  floorplan check's item for it (runs 044 and 046).

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at 67dece4 in
about 29 minutes, the grid check of the flow's own CI stage on both nets
included. The floorplan check passes on both revisions' placed databases
(read edges 6.10 um above a multiple of 6.9 um, no met4 signal pin within
0.3 um of a strap, north edge channel 25.36 um against its 24.48 um budget).

Routing
-------

================================================ ============= =============
Figure (run 042 in brackets)                     Base          Revision B
================================================ ============= =============
global-route overflow after the tree             5,541 (8,887) 5,656 (8,653)
nets whose guides cross a macro (a)              131 (181)     141 (184)
detailed router's own count after three passes   30,756        36,868
                                                 (84,108)      (77,125)
sign-off router violations                       14,905        15,822
                                                 (18,779)      (18,988)
sign-off shorts in the trace                     8,905         11,808
                                                 (14,521)      (16,104)
DRC violations (kit's deck)                      7,388         7,560
                                                 (20,071)      (17,618)
nets over an antenna limit                       220 (276)     226 (238)
LVS shorts                                       1,329 (1,299) 1,327 (1,307)
wires touching an SRAM's inner met2 (LVS)        4,586 (7,378) 2,436 (5,601)
signal wire length (um)                          3,289,876     3,191,980
                                                 (3,374,793)   (3,189,354)
================================================ ============= =============

(a) Guide tiles wholly inside a macro, 2 um in from its edge, counted on
the database after global routing with the crossing count of
flow/scripts/route_estimate.tcl (run on run 042's databases too).

Global-route overflow by region (horizontal + vertical) as the router's
congestion report lists it (its markers add up to 5,561 in revision B and
5,249 in the base), revision B then base: over the CLUTs 2,357 and 2,350, over the north row 1,319 and 1,278, the
strip above the CLUTs 856 and 999, the band west of the CLUTs 416 and 201,
the north edge channel 274 and 282 (most of it vertical, on tiles at the north
macros' write edges, which the move to the read-edge grid put 1.74 um into
their grid row), over the south row 177 and 41.

Global route (base, then revision B)::

   Total           857260        444173           51.81%            14 / 14 / 5541
   Total           754718        431838           57.22%            17 / 14 / 5656

Timing, clocks, electrical and power
------------------------------------

================================================ ============= =============
Figure (run 042 in brackets)                     Base          Revision B
================================================ ============= =============
setup, func, ss_100C_1v60 (ns)                   -4.82 (-3.26) -3.34 (-2.90)
endpoints missing setup, and their total (ns)    413, 320.7    171, 189.0
                                                 (329, 165.1)  (123, 113.0)
hold, func, ss / ff (ns)                         -0.20 / -0.14 -0.17 / -0.11
                                                 (-0.31 /      (-0.20 /
                                                 -0.15)        -0.10)
hold, shift, ss (ns)                             -0.20 (-0.31) -0.89 (-0.74)
removal, func, ss (ns)                           -0.19, 3      passes
                                                 (passes)      (passes)
removal, shift, ss (ns)                          -0.04, 5      -0.27, 13
                                                 (passes)      (passes)
static IR drop, worse rail (sign-off ``ir``)     1.69% VSS,    2.00% VSS,
                                                 30.4 mV       35.9 mV
                                                 (1.33% VDD)   (1.58% VDD)
pins over the 1.5 ns slew limit, ss              4,565 (4,266) 4,263 (4,009)
pins over their capacitance limit, ss            337 (375)     349 (350)
================================================ ============= =============

The drop on the worse rail rose by 27% (base) and 26% (revision B), against
the 13% that run 044's estimate gave with default activity, and moved from
VDD to VSS (VDD 1.61% and 1.87%); it stays within the 3% limit at the CLUTs'
supply pins, and sign-off's ``ir`` check passes on both revisions. The worst setup
paths run on detoured nets: in the base from ``u_timing_gen/run`` to the
output FIFO's read pointer, in revision B from the mixer's plane-on
register to its blend pipeline. The new removal misses are the pixel-domain
reset synchronizer's output (``u_pix_link_reset/stage2``) to the output
FIFO's write-pointer synchronizer (base) and to ``u_timing_gen/locked``
(revision B) on unfinished routes; ``clk_pix``'s port registers in revision B
are up to 1.31 ns from their mean (12 of 27; run 042: 1.22 ns, 27 of 27).

Own checks: the floorplan check, the pin check, the scan flush through all
eight chains of both revisions and the reset X-check pass; the band density
(70.7% and 75.3% after the tree, 73.0% and 77.5% on the final layouts), the
clock check (5.53 and 1.53 ns, 5.54 and 1.59 ns with extraction; 3.84 and
0.82 ns, 3.88 and 0.89 ns placed), the clock-tree slew (2,793 and 2,495 pins
over 0.24 ns at ss_100C_1v60) and idle power (40.1% and 42.9%) fail, as in
run 042, so ``make signoff`` ends with ``own-checks: FAIL``.

Sign-off: SIGNOFF OPEN on both revisions with 22 checks passed; open are
routing, antenna, drc, lvs, slack, clocks and electrical, as in run 042::

   SIGNOFF OPEN misty_dc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN misty_dc_b (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
