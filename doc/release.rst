Release 1.0
===========

Release 1.0 of Misty-DC covers both revisions of the block: the base outline
and revision B, which is 84.64 um narrower along the east edge (run 030) and
has the same netlist. Release 1.0 is not declared yet, because sign-off is
still open on both revisions. This note gives the state of both revisions at
run 035, each through the whole sign-off on the second floorplan. The design
is not signed off.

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
constraints. Global routing ended with 17,112 (base) and 20,508 (revision B)
overflow and detailed routing left 19,615 and 33,985 router violations, so
the verdicts and figures below are those of unfinished routes.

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
``--record`` on run 035's layouts, at commit ad20982, and the base again at
commit 6074e73 on its rebuild, with the same figures. Sign-off with
``--release`` on the same layouts and configurations, each in its own output
folder (revision B at commit d50625b, the base at commit 6074e73), gave::

   SIGNOFF FAIL misty_dc (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL misty_dc_b (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

since the release bars allow nothing open.

=========== ===== ============================== =============== ============
Revision    Run   Configuration                  Verdict         Checks passed
=========== ===== ============================== =============== ============
base        035   ``signoff/misty_dc.toml``      SIGNOFF OPEN    22
B           035   ``signoff/misty_dc_b.toml``    SIGNOFF OPEN    22
=========== ===== ============================== =============== ============

On both revisions sign-off passes the bench, coverage, mutants, gate-level
simulation of both netlists, size, equivalence, ``rtl``, structure,
crossings, placement, macros, grid, power, IR drop, corners, parasitics, SDC,
constraints, exceptions and goals. Both revisions stay open on routing,
antenna, DRC, LVS, slack, clocks and electrical. The project's own scan flush
passes on the netlists of both revisions, and the reset X-check passes on the
RTL. The project's own checks of clock insertion, idle power, cell density,
global route and clock-tree slew stay open. The pin check between the two
revisions' pin order passes on run 035's databases.

What stays open
---------------

Every item that the revisions still miss stands in ``signoff/pending`` with
its figure. The figures are from run 035, on the second floorplan's
unfinished routes, each with sign-off's extracted parasitics unless the item
says otherwise. The idle power of each revision was measured by the project's
idle-power script on the final database of its run.

====================== =============================== ===============================
Item                   Base (run 035)                  Revision B (run 035)
====================== =============================== ===============================
Global-route overflow  17,112                          20,508
Routing                19,615 router violations,       33,985 router violations,
                       11,826 shorts                   13,371 shorts
DRC                    26,836 violations               30,945 violations
LVS                    1,458 shorts, and about 13,650  1,352 shorts, and about 16,950
                       wires that touch the SRAMs'     wires that touch the SRAMs'
                       inner met2                      inner met2
Antenna                402 nets                        377 nets
Setup, ``func``,       -2.55 ns, 909 endpoints         -3.41 ns, 248 endpoints
ss_100C_1v60
Hold, ``func``         -0.18 ns at ss_100C_1v60 and    -0.13 ns at ss_100C_1v60 and
                       -0.15 ns at ff_n40C_1v95, 2 and -0.08 ns at ff_n40C_1v95, 2 and
                       3 endpoints                     3 endpoints
Recovery, ``func``,    -1.97 ns, 6 endpoints, from     -0.86 ns, 6 endpoints, from
ss_100C_1v60           ``rst_pix_n``                   ``rst_pix_n``
Hold, ``shift``,       -0.69 ns, 6 endpoints; removal  -0.81 ns, 29 endpoints; removal
ss_100C_1v60           passes                          passes
Port-register skew     clk_pix 0.517 ns (limit 0.5 ns) clk_pix 1.06 ns (limit 0.5 ns)
Clock-pin slew         1.73 ns at typical, 1,849 of    1.89 ns at typical, 1,689 of
(limit 150 ps)         10,864 pins over                10,862 pins over
Electrical             3,428 pins over the slew limit, 3,473 pins over the slew limit,
                       390 over their capacitance      380 over their capacitance
                       limit                           limit
Core clock insertion   6.17 ns and 2.37 ns             5.39 ns and 1.36 ns
and skew (limits 3.5
and 0.6 ns)
Clock-tree slew at     2,367 of 15,713 pins over,      2,353 of 15,415 pins over,
ss_100C_1v60 (limit    worst 2.52 ns                   worst 2.77 ns
0.24 ns)
Idle power (limit 15%) 41.5% (14.41 of 34.71 mW)       41.9% (13.96 of 33.33 mW)
Band density (caps 62% 71.1% after the tree,         75.1% after the tree,
and 66%)               72.5% final                     76.6% final
====================== =============================== ===============================

The route is the cause of most items. The eight SRAMs cover two thirds of
the core and block met1 to met4 there, so the logic's wires must fit in the
band, and every net between the west part of the band and the logic north
and east of the CLUTs crosses the CLUT column's west edge in the strip or
the channel: 554 nets in the base and 576 in revision B against about 680
tracks (run 035). The router sends the rest round over the macros, and the
routing, DRC, LVS, antenna, setup and electrical misses follow from those
detours. The recovery miss from ``rst_pix_n`` comes from the same detours on
the port's 1.7 mm wire to its buffer. Runs 033 and 034 redrew the core
clock's leaves with a clone of each inferred gate for each group of its
registers, which took the hold misses in ``func`` from over 1,000 endpoints
to a handful and the core clock's port-register skew within the limit; the
clock tree has still missed its limits with the stock tree (run 027), the
drawn trunk and three leaf designs (runs 029 to 031), gate clones per 16
registers (run 032) and four geometric levels (runs 033 to 035). Idle power
misses its limit because every inferred gate hangs on the ungated tree, which
with its roughly 900 gate clones, the capture registers and the SRAM clock
pins runs across the band in idle. Until both revisions are routed clean and
through sign-off, every item above stays open.

The fabric's read latency of 96 core cycles is the block's stated tolerance,
which the integration notes give as a requirement on the SoC.
