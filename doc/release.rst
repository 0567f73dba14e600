Release 1.0
===========

Release 1.0 of Misty-DC is built from commit 4c95ebf and covers both
revisions of the block: the base outline and revision B, which is 84.64 um
narrower along the east edge (run 030) and has the same netlist. **It is not
signed off.** Sign-off with ``--release`` gives SIGNOFF FAIL on both
revisions, because global routing still ends with overflow and the route
that goes on with it is unfinished. Each target that is still missed stands
in ``signoff/pending`` with its figure and cause, and the release is made
from the best routed databases that the flow gives, those of run 037. From a
clean checkout of commit 4c95ebf, ``make signoff ROUTE_WITH_OVERFLOW=1``
runs the flow that made them (its stages are unchanged since commit 90998ff,
as ``make -n flow-final`` shows), the whole sign-off, the hand-off views and
the project's own checks. The sign-off, hand-off and own checks below were
run at commit 4c95ebf on run 037's databases. Run 039 then ran that whole
target from a clean checkout of commit d05a093 (the same flow, with the
tree stage's shift hold repair now keeping to the platform's dont-use list,
which changed no cell) and an empty build folder, and gave back the same
layouts and figures: the GDS files equal apart from their timestamps, the
LEF, netlists, slow Liberty models, SDCs, pin order and power figures byte
for byte, the SPEF copies apart from their date line, and the base's fast
Liberty model with two of a pin's arcs in the other order
(``runs/039_clean_checkout_signoff.rst``). The flow's ECO round (run 038)
is left out of the release, because on these unfinished routes it made the
layout worse.

Run 027 was built from the RTL frozen at 656b1d5, on the first floorplan and
with the tree builder's clock tree. The flow now builds the second floorplan,
in which every line-buffer SRAM turns its read port toward the band, the
channels and gaps narrower than 100 um are routing only and sized from their
wire budgets, and the project's own script draws the core clock's trunk
(specification, Floorplan, and Clock gating and the clock tree). The register
banks with their own clock gates, the SRAMs and their capture registers moved
to the ungated core clock in run 028, which moved the RTL freeze to 972df87.
Run 030 took that flow through the clock tree on both revisions, and gave the
outline and the pins that the integration notes list. Run 031 routed both
revisions with the global route's overflow left in it
(``ROUTE_WITH_OVERFLOW=1``). Run 033 redrew the core clock's leaves in four
geometric levels with a clone of each inferred gate per register group, and
run 034 sized those leaves for their load and brought ``clk_apb`` and
``clk_pix`` to the core clock's arrival. Run 035 built both revisions with
the flow at commit ad20982, whose tree stage also keeps a buffer in front of
every ``scan_in`` port and repairs hold and removal under the ``shift``
constraints. Run 037 built both with the flow at commit 90998ff, whose tree
stage keeps every clock group and scan-order bin on one side of the CLUT
column's west edge and whose global route derates met1 over the rows only.
Global routing ended with 13,374 (base) and 15,490 (revision B) overflow and
detailed routing left 19,140 and 19,295 router violations, so the verdicts
and figures below are those of unfinished routes.

Contents
--------

================================= ==============================================
Item                              Where
================================= ==============================================
RTL, frozen at commit 972df87     ``rtl/``
Reference model and bench cases   ``model/``, ``tests/cases/``
Testbench                         ``tb/``
Constraints of ``func`` and       ``constraints/``
``shift``
Flow: synthesis, scan, floorplan, ``flow/``
power grid, placement, clock
tree, routing
Sign-off configuration of each    ``signoff/misty_dc.toml``,
revision, with its open items     ``signoff/misty_dc_b.toml``, ``signoff/pending``
Own checks                        ``scripts/``
Specification, interface,         ``doc/``
integration notes, verification
plan, design review
Run records                       ``runs/``
Hand-off views of each revision   ``make handoff REVISION=base`` or ``b``, listed
                                  in the integration notes
================================= ==============================================

Sign-off verdict
----------------

Both revisions went through the whole sign-off in both modes with
``--record`` on run 037's layouts, at commit 90998ff, and again at commit
4c95ebf for this release, with the same figures. Sign-off with ``--release``
on the same layouts and configurations, each in its own output folder, at
commit 4c95ebf, gave::

   SIGNOFF FAIL misty_dc (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL misty_dc_b (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

since the release bars allow nothing open.

=========== ===== ============================== =============== ============
Revision    Run   Configuration                  Verdict         Checks passed
=========== ===== ============================== =============== ============
base        037   ``signoff/misty_dc.toml``      SIGNOFF OPEN    22
B           037   ``signoff/misty_dc_b.toml``    SIGNOFF OPEN    22
base        039   ``signoff/misty_dc.toml``      SIGNOFF OPEN    21
B           039   ``signoff/misty_dc_b.toml``    SIGNOFF OPEN    21
=========== ===== ============================== =============== ============

Run 039 ran in a clone outside the project's workspace, where the
specification's locked originals are not beside it, so its ``lock`` check
had nothing to compare and gave N/A; every other check gave run 037's result
with the same figures.

On both revisions sign-off passes the bench, coverage, mutants, gate-level
simulation of both netlists, size, equivalence, ``rtl``, structure,
crossings, placement, macros, grid, power, IR drop, corners, parasitics, SDC,
constraints, exceptions and goals. Both revisions stay open on routing,
antenna, DRC, LVS, slack, clocks and electrical. The project's own scan flush
passes on the netlists of both revisions, and the reset X-check passes on the
RTL. The project's own checks of clock insertion, idle power, cell density,
global route and clock-tree slew stay open. The pin check between the two
revisions' pin order passes on run 037's databases.

What stays open
---------------

Every item that the revisions still miss stands in ``signoff/pending`` with
its figure. The figures are from run 037, on the second floorplan's
unfinished routes, each with sign-off's extracted parasitics unless the item
says otherwise. The idle power of each revision was measured by the project's
idle-power script on the final database of its run.

====================== =============================== ===============================
Item                   Base (run 037)                  Revision B (run 037)
====================== =============================== ===============================
Global-route overflow  13,374                          15,490
Routing                19,140 router violations,       19,295 router violations,
                       11,507 shorts                   13,069 shorts
DRC                    24,045 violations               26,762 violations
LVS                    1,302 shorts, and about 12,130  1,301 shorts, and about 14,000
                       wires that touch the SRAMs'     wires that touch the SRAMs'
                       inner met2                      inner met2
Antenna                369 nets                        348 nets
Setup, ``func``,       -3.72 ns, 908 endpoints         -7.10 ns, 821 endpoints
ss_100C_1v60
Hold, ``func``         -0.21 ns at ss_100C_1v60 and    -0.20 ns at ss_100C_1v60 and
                       -0.16 ns at ff_n40C_1v95, 2 and -0.10 ns at ff_n40C_1v95, 3 and
                       6 endpoints                     3 endpoints
Recovery, ``func``,    -1.08 ns, 6 endpoints, from     passes
ss_100C_1v60           ``rst_pix_n``
``scan_out`` in        -2.93 ns, 6 endpoints           -1.53 ns, 6 endpoints
``func``, ss_100C_1v60
Hold, ``shift``,       -0.56 ns, 23 endpoints; removal -1.01 ns, 33 endpoints; removal
ss_100C_1v60           passes                          passes
Port-register skew     clk_core 0.534 ns (limit        clk_core 0.690 ns, clk_pix
                       0.5 ns)                         1.21 ns (limit 0.5 ns)
Clock-pin slew         1.92 ns at typical, 1,868 of    2.11 ns at typical, 1,752 of
(limit 150 ps)         10,864 pins over                10,862 pins over
Electrical             3,540 pins over the slew limit, 3,498 pins over the slew limit,
                       378 over their capacitance      405 over their capacitance
                       limit                           limit
Core clock insertion   5.93 ns and 2.23 ns             5.33 ns and 1.75 ns
and skew (limits 3.5
and 0.6 ns)
Clock-tree slew at     2,518 of 15,731 pins over,      2,444 of 15,283 pins over,
ss_100C_1v60 (limit    worst 2.78 ns                   worst 3.06 ns
0.24 ns)
Idle power (limit 15%) 41.9% (14.48 of 34.57 mW)       41.4% (13.74 of 33.18 mW)
Band density (caps 62% 71.2% after the tree,           74.9% after the tree,
and 66%)               72.6% final                     76.4% final
====================== =============================== ===============================

The route is the cause of most items. The eight SRAMs cover two thirds of
the core and block met1 to met4 there, so the logic's wires must fit in the
band, and every net between the west part of the band and the logic north
and east of the CLUTs crosses the CLUT column's west edge in the strip or
the channel: 510 nets in the base and 504 in revision B against about 680
tracks (run 037). The router sends the rest round over the macros, and the
routing, DRC, LVS, antenna, setup and electrical misses follow from those
detours. The recovery miss from ``rst_pix_n`` in the base comes from the same
detours on the port's long wire to its buffer. Runs 033 and 034 redrew the core
clock's leaves with a clone of each inferred gate for each group of its
registers, which took the hold misses in ``func`` from over 1,000 endpoints
to a handful and the core clock's port-register skew within the limit; the
clock tree has still missed its limits with the stock tree (run 027), the
drawn trunk and three leaf designs (runs 029 to 031), gate clones per 16
registers (run 032), four geometric levels (runs 033 to 035) and groups
kept on one side of the CLUT column (run 037). Idle power
misses its limit because every inferred gate hangs on the ungated tree, which
with its 800 to 900 gate clones, the capture registers and the SRAM clock
pins runs across the band in idle. Until both revisions are routed clean and
through sign-off, every item above stays open.

The fabric's read latency of 96 core cycles is the block's stated tolerance,
which the integration notes give as a requirement on the SoC.
