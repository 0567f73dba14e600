Release 1.0
===========

Release 1.0 of Misty-DC covers both revisions of the block: the base outline
and revision B, which is 84.64 um narrower along the east edge (run 030) and
has the same netlist. Release 1.0 is not declared yet, because sign-off is
still open on both revisions. This note gives the state of the base at run
031, its whole sign-off on the second floorplan, and of revision B at run
027, the first pass of both revisions from RTL to GDS and through the whole
sign-off. The design is not signed off.

Run 027 was built from the RTL frozen at 656b1d5, on the first floorplan and
with the tree builder's clock tree. The flow now builds the second floorplan,
in which every line-buffer SRAM turns its read port toward the band, the
channels and gaps narrower than 100 um are routing only and sized from their
wire budgets, and the project's own script draws the core clock's trunk
(specification, Floorplan, and Clock gating and the clock tree). The register
banks with their own clock gates, the SRAMs and their capture registers moved
to the ungated core clock in run 028, which moved the RTL freeze to 972df87.
Run 030 took that flow through the clock tree on both revisions, and gave the
outline and the pins that the integration notes list. Run 031 rebuilt the
tree with bank leaves of at most 16 registers and routed both revisions with
the global route's overflow left in it (``ROUTE_WITH_OVERFLOW=1``, the flow at
commit 840dbf2). Global routing ended with 22,291 (base) and 23,351
(revision B) overflow and detailed routing left 35,002 and 33,738 router
violations, so the verdicts and figures below are those of unfinished
routes.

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
run 031's layout, and so did revision B. Sign-off with ``--release``
on the base's configuration and run 031's layout gave SIGNOFF FAIL, with 23
checks passed and routing, antenna, DRC, LVS, slack, clocks and electrical
failed, since the release bars allow nothing open.

=========== ===== ============================== =============== ============
Revision    Run   Configuration                  Verdict         Checks passed
=========== ===== ============================== =============== ============
base        031   ``signoff/misty_dc.toml``      SIGNOFF OPEN    22
B           031   ``signoff/misty_dc_b.toml``    SIGNOFF OPEN    22
=========== ===== ============================== =============== ============

On both revisions sign-off passes the bench, coverage, mutants, gate-level
simulation of both netlists, size, equivalence, ``rtl``, structure,
crossings, macros, grid, power, IR drop, corners, parasitics, SDC,
constraints, exceptions and goals. On the base it passes placement too,
because in run 031 every cell lies within 15 um of a tap, beside the AXI
channel as well. Both revisions stay open on routing, antenna, DRC, LVS,
slack, clocks and electrical. The project's own scan flush passes on run
031's netlists of both revisions, and the reset
X-check passes on the RTL. The project's own checks of clock insertion,
idle power, cell density, global route and clock-tree slew stay open. The
pin check between the two revisions' pin order passed on run 027's
databases and on run 030's after the clock tree.

What stays open
---------------

Every item that the base still misses stands in ``signoff/pending`` with
its figure. Both revisions' figures are from run 031, on the second floorplan's
unfinished routes, each with sign-off's extracted parasitics unless the item
says otherwise. The idle power of each revision was measured by the project's
idle-power script on the final database of its run.

====================== =============================== ===============================
Item                   Base (run 031)                  Revision B (run 031)
====================== =============================== ===============================
Global-route overflow  22,291                          23,351
Routing                35,002 router violations,       33,738 router violations,
                       13,457 shorts                   14,694 shorts
DRC                    32,311 violations               32,463 violations
LVS                    1,325 shorts, and about 16,600  1,382 shorts, and about 16,700
                       wires that touch the SRAMs'     wires that touch the SRAMs'
                       inner met2                      inner met2
Antenna                395 nets                        366 nets
Setup, ``func``,       -5.95 ns, 928 endpoints         -2.70 ns, 861 endpoints
ss_100C_1v60
Hold, ``func``         -5.08 ns at ss_100C_1v60 and    -4.67 ns at ss_100C_1v60 and
                       -1.69 ns at ff_n40C_1v95, into  -1.50 ns at ff_n40C_1v95, into
                       the return buffers' words       the return buffers' words
Removal, ``func``      -2.59 ns at the reset           -1.82 ns at the reset
                       synchronizers                   synchronizers
Minimum pulse width    -1.27 ns                        -3.71 ns
Port-register skew     1.59 ns (limit 0.5 ns)          1.84 ns, and 1.15 ns on clk_pix
Clock-pin slew         3.55 ns at typical, 4,807 of    3.49 ns at typical, 5,124 of
(limit 150 ps)         10,864 pins over                10,862 pins over
Electrical             3,698 pins over the slew limit, 3,846 pins over the slew limit,
                       429 over their capacitance      442 over their capacitance
                       limit                           limit
Core clock insertion   12.28 ns and 8.70 ns            11.71 ns and 8.19 ns
and skew (limits 3.5
and 0.6 ns)
Clock-tree slew at     6,543 of 12,931 pins over,      6,707 of 12,927 pins over,
ss_100C_1v60 (limit    worst 8.41 ns                   worst 7.61 ns
0.24 ns)
Idle power (limit 15%) 31.6% (8.97 of 28.40 mW)        32.3% (8.98 of 27.77 mW)
Band density (caps 62% 67.1% after the tree (run 030), 70.9% after the tree (run 030),
and 66%)               71.0% final                     74.9% final
Tap distance           passes                          passes
====================== =============================== ===============================

The route is the cause of most items. The eight SRAMs cover two thirds of
the core and block met1 to met4 there, so the logic's wires must fit in the
band. The second floorplan cut the base's global-route overflow from 100,565
to 22,291, but the band's tracks are still short for this netlist, and about
250 nets of the band detour over the CLUTs and the rows' macros. The routing,
DRC, LVS, antenna, setup and electrical misses follow from the unfinished
route. In run 027 revision B's scan enable was also left unbuffered, because
the functional constraints hold it by case analysis. The flow's own
constraints now leave it free, and the repair buffers it in run 031. The
hold misses go into the return buffers' words, whose inferred gates drive up
to 1.7 pF on the detoured route, so their clock arrives late against the
registers that launch the data. Those words are also the latest clock sinks.
The clock tree has missed its limits
with the stock tree (run 027) and with the drawn trunk and three leaf
designs (runs 029 to 031). Idle power misses its limit because the ungated
part of the tree now reaches the inferred gates of the banks that run 028
moved to the ungated clock, the capture registers and the SRAM clock pins,
and it takes 5.7 mW of the base's 8.97 mW in idle. Until both revisions
are routed clean and through sign-off, every item above stays open.

The fabric's read latency of 96 core cycles is the block's stated tolerance,
which the integration notes give as a requirement on the SoC.
