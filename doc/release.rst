Release 1.0
===========

Release 1.0 of Misty-DC covers both revisions of the block: the base outline
and revision B, which is 84.64 um narrower along the east edge (run 030) and
has the same netlist. Release 1.0 is not declared yet, because sign-off is
still open on both revisions. This note gives the state of the base at run
034 and of revision B at run 033, each through the whole sign-off on the
second floorplan. The design is not signed off.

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
geometric levels with a clone of each inferred gate per register group (the
flow at commit e47590c), and run 034 sized those leaves for their load and
brought ``clk_apb`` and ``clk_pix`` to the core clock's arrival (the flow at
commit e63e499, base only). Global routing ended with 16,993 (base, run 034)
and 18,662 (revision B, run 033) overflow and detailed routing left 19,865
and 35,033 router violations, so the verdicts and figures below are those of
unfinished routes.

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

The base went through the whole sign-off in both modes with ``--record`` on
run 034's layout, and revision B on run 033's. Sign-off with ``--release``
on the base's configuration and run 034's layout (commit c60cf65) gave::

   SIGNOFF FAIL misty_dc (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

since the release bars allow nothing open, as on run 031's layout. It was
not run on revision B.

=========== ===== ============================== =============== ============
Revision    Run   Configuration                  Verdict         Checks passed
=========== ===== ============================== =============== ============
base        034   ``signoff/misty_dc.toml``      SIGNOFF OPEN    22
B           033   ``signoff/misty_dc_b.toml``    SIGNOFF OPEN    22
=========== ===== ============================== =============== ============

On both revisions sign-off passes the bench, coverage, mutants, gate-level
simulation of both netlists, size, equivalence, ``rtl``, structure,
crossings, placement, macros, grid, power, IR drop, corners, parasitics, SDC,
constraints, exceptions and goals. Both revisions stay open on routing,
antenna, DRC, LVS, slack, clocks and electrical. The project's own scan flush
passes on the netlists of both revisions, and the reset X-check passes on the
RTL. The project's own checks of clock insertion, idle power, cell density,
global route and clock-tree slew stay open. The pin check between the two
revisions' pin order passed on run 027's, run 030's and run 031's databases,
and on the base's of run 034 with revision B's of run 033.

What stays open
---------------

Every item that the base still misses stands in ``signoff/pending`` with
its figure. The base's figures are from run 034 and revision B's from run
033, on the second floorplan's unfinished routes, each with sign-off's
extracted parasitics unless the item says otherwise. Run 034 differs from run
033 in the sizes of the core clock's leaf buffers and in the delay cells that
bring ``clk_apb`` and ``clk_pix`` to the core clock's arrival. The idle power
of each revision was measured by the project's idle-power script on the final
database of its run.

====================== =============================== ===============================
Item                   Base (run 034)                  Revision B (run 033)
====================== =============================== ===============================
Global-route overflow  16,993                          18,662
Routing                19,865 router violations,       35,033 router violations,
                       11,706 shorts                   14,224 shorts
DRC                    26,749 violations               30,013 violations
LVS                    1,377 shorts, and about 13,400  1,315 shorts, and about 15,600
                       wires that touch the SRAMs'     wires that touch the SRAMs'
                       inner met2                      inner met2
Antenna                399 nets                        413 nets
Setup, ``func``,       -2.99 ns, 724 endpoints         -6.18 ns, 180 endpoints
ss_100C_1v60
Hold, ``func``         -0.29 ns at ss_100C_1v60 and    -0.20 ns at ss_100C_1v60 and
                       -0.16 ns at ff_n40C_1v95, 3 and -0.10 ns at ff_n40C_1v95, 4 and
                       8 endpoints                     7 endpoints
Hold and removal,      hold -1.71 ns (10 endpoints),   hold -1.97 ns (232 endpoints),
``shift``,             removal -0.92 ns (64)           removal -2.42 ns (43)
ss_100C_1v60
Port-register skew     clk_core 0.501 ns (1 register), clk_pix 1.18 ns (limit 0.5 ns)
                       clk_pix 0.54 ns (limit 0.5 ns)
Clock-pin slew         1.98 ns at typical, 1,894 of    2.11 ns at typical, 1,606 of
(limit 150 ps)         10,864 pins over                10,862 pins over
Electrical             3,515 pins over the slew limit, 3,576 pins over the slew limit,
                       397 over their capacitance      374 over their capacitance
                       limit, 7 ``scan_in`` ports      limit, 6 ``scan_in`` ports
                       without a buffer                without a buffer
Core clock insertion   6.43 ns and 2.54 ns             4.75 ns and 0.95 ns
and skew (limits 3.5
and 0.6 ns)
Clock-tree slew at     2,402 of 15,713 pins over,      2,216 of 15,403 pins over,
ss_100C_1v60 (limit    worst 2.85 ns                   worst 3.07 ns
0.24 ns)
Idle power (limit 15%) 41.7% (14.51 of 34.77 mW)       44.6% (16.55 of 37.06 mW)
Band density (caps 62% 71.0% after the tree,         75.7% after the tree,
and 66%)               72.4% final                     77.3% final
====================== =============================== ===============================

The route is the cause of most items. The eight SRAMs cover two thirds of
the core and block met1 to met4 there, so the logic's wires must fit in the
band. The second floorplan cut the base's global-route overflow from 100,565
to 22,291, and run 033's clock tree to 17,510, but the band's tracks are
still short for this netlist, and about 240 nets of the band detour over the
CLUTs and the rows' macros. The routing, DRC, LVS, antenna, setup and
electrical misses follow from the unfinished route. Runs 033 and 034 redrew
the core clock's leaves with a clone of each inferred gate for each group of
its registers, which took the hold misses in ``func`` from over 1,000
endpoints to a handful and the core clock's port-register skew within the
limit but for one register of the base; the clock tree has still missed its
limits with the stock tree (run 027), the drawn trunk and three leaf designs
(runs 029 to 031), gate clones per 16 registers (run 032) and four geometric
levels (runs 033 and 034). The ``scan_in`` ports meet their chains' first
flip-flops without a buffer because the chains are stitched after the port
buffers are placed. Idle power misses its limit because the ungated part of
the tree now reaches about 850 gate clones, the capture registers and the
SRAM clock pins across the band. Until both revisions are routed clean and
through sign-off, every item above stays open.

The fabric's read latency of 96 core cycles is the block's stated tolerance,
which the integration notes give as a requirement on the SoC.
