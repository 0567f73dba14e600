Release 1.0
===========

Release 1.0 of Misty-DC covers both revisions of the block: the base outline
and revision B, which is 84.64 um narrower along the east edge (run 030) and
has the same netlist. Release 1.0 is not declared yet, because sign-off is
still open on both revisions. This note gives the state at run 027, the first
pass of both revisions from RTL to GDS and through the whole sign-off. The
design is not signed off.

Run 027 was built from the RTL frozen at 656b1d5, on the first floorplan and
with the tree builder's clock tree. The flow now builds the second floorplan,
in which every line-buffer SRAM turns its read port toward the band, the
channels and gaps narrower than 100 um are routing only and sized from their
wire budgets, and the project's own script draws the core clock's trunk
(specification, Floorplan, and Clock gating and the clock tree). The register
banks with their own clock gates, the SRAMs and their capture registers moved
to the ungated core clock in run 028, which moved the RTL freeze to 972df87.
Run 030 took that flow at commit 55dbf33 through the clock tree on both
revisions, and gave the outline and the pins that the integration notes list.
It has not yet been routed or through sign-off, so the verdicts and figures
below are still run 027's and belong to the first floorplan. The runs records
give the second floorplan's figures so far.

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

Each revision went through the whole sign-off in both modes with
``--record`` (run 027). Sign-off with ``--release`` has not been run, and it
cannot pass while any item below stays open.

=========== ============================== =============== ============
Revision    Configuration                  Verdict         Checks passed
=========== ============================== =============== ============
base        ``signoff/misty_dc.toml``      SIGNOFF OPEN    22
B           ``signoff/misty_dc_b.toml``    SIGNOFF OPEN    21
=========== ============================== =============== ============

On both revisions sign-off passes the bench, coverage, mutants, gate-level
simulation of both netlists, size, equivalence, ``rtl``, structure,
crossings, macros, grid, power, IR drop, corners, parasitics, SDC,
constraints and exceptions. The project's own scan flush and reset X-check
pass too, and so does the pin check between the two revisions' hand-off
views (``make pin-check`` on run 027's databases). The pin check also passes
on run 030's databases after the clock tree, whose pins the second
floorplan's final databases will keep.

What stays open
---------------

Every item stands in ``signoff/pending`` with its figure. The figures are
from run 027, on the first floorplan, with sign-off's extracted parasitics.
Revision B's idle power was measured by ``make handoff`` on run 027's final
database.

====================== =============================== ===============================
Item                   Base                            Revision B
====================== =============================== ===============================
Global-route overflow  100,565                         82,939
Routing                54,197 router violations,       50,543 router violations,
                       63,522 shorts                   56,932 shorts
DRC                    88,601 violations               79,989 violations
LVS                    1,268 shorts                    1,166 shorts
Antenna                889 nets                        1,190 nets
Setup, ``func``,       -5.71 ns, 664 endpoints         -3.42 ns, 321 endpoints, and
ss_100C_1v60                                           recovery -0.35 ns
Hold, ``func``         -1.77 ns, from ``scan_in`` into -0.60 ns
                       the first scan inputs
Hold and removal,      -8.0 ns and -8.9 ns             -6.8 ns and -7.3 ns
``shift``
Port-register skew     1.90 ns (limit 0.5 ns)          2.29 ns
Clock-pin slew         3.08 ns at typical              2.55 ns
(limit 150 ps)
Electrical             3,191 pins over the slew limit  1,857 pins
Core clock insertion   11.50 ns and 4.78 ns            11.14 ns and 5.41 ns
and skew (limits 3.5
and 0.6 ns)
Idle power (limit 15%) 22.0% (7.90 of 35.98 mW)        23.4% (8.12 of 34.75 mW)
Tap distance           7 diodes up to 27.6 um          3 cells
                       from a tap (limit 15 um)
====================== =============================== ===============================

The route is the cause of most items: the eight SRAMs cover two thirds of
the core and block met1 to met4 there, and the logic's wires need nearly all
the tracks of the rest. The routing, DRC, LVS, antenna, setup and electrical
misses follow from the unfinished route, and the scan enable is left
unbuffered because the functional constraints hold it by case analysis. The
clock tree misses its limits after three attempts, and idle power misses its
limit because the tree builder's balancing buffers ahead of the plane clock
gates toggle in idle. The second floorplan and the drawn trunk were laid out
against these causes. Until they have been routed and through sign-off, every
item above stays open.
The fabric's read latency of 96 core cycles is the block's stated tolerance,
which the integration notes give as a requirement on the SoC.
