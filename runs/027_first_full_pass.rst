Run 027: the committed flow from RTL to GDS and the whole sign-off
==================================================================

Both revisions were built by the committed flow in an emptied build folder
(``make flow-final``, synthesis with ``-nofsm -nordff``, placement at 0.62
and 0.72 without the routability mode, the stock tree with root buffers and
scan ordering, repair of design rules and timing after the tree, global
route and antenna repair with overflow allowed, four passes of detailed
routing, fill and GDS), and then went through the whole sign-off in both
modes with ``--record``. The base ran at eight threads and revision B at
four.

Placement and tree
------------------

The placement, tree and route figures are the flow's; the rest are
sign-off's.

=================================== =============== ===============
Figure                              Base            Revision B
=================================== =============== ===============
Synthesized cells                   45,923          45,923
Placed cell area                    491,854 um2
Cell area after tree and repair     550,158 um2     546,120 um2
Band west of the CLUTs              71.1%           81.7%
Setup after the tree (flow)         -0.80 ns        -0.38 ns
Core clock insertion, skew (ss)     10.10, 3.98 ns
Same, final, sign-off's extraction  11.50, 4.78 ns  11.14, 5.41 ns
=================================== =============== ===============

Global route
------------

Global route ends with overflow on both revisions. Most of it lies over the
macros, where only met5 is free, and met1 is over its supply::

   base  met1            145016        162060          111.75%             8 /  1 / 52038
   base  Total           623794        539529           86.49%            21 / 17 / 100565
   B     Total           556122        490901           88.27%            24 / 17 / 82939

Antenna repair left 207 nets in the base. In revision B its diodes found no
free sites (DPL-0036), so B gets jumpers only, which left 1,093 nets.

Detailed route
--------------

The first pass of detailed routing on the base left 908,825 violations.

Each pass took 15 to 20 minutes on eight threads and the count did not
converge (908,825, 677,150 and 800,496 after passes 0, 1 and 2), so the base
stops after pass 2 and revision B after pass 1. The base's route has
3,984 mm of wire and 607,676 vias. Run 025's record and an earlier attempt
of this run show two more limits of the stock steps: antenna repair must be
allowed to end with overflow, and the post-route antenna repair, which
routes the whole block again, is off.

One try of the base's detailed route was stopped by mistake after 45
minutes, together with revision B's, and both were started again from
their global routes.

Sign-off
--------

The whole sign-off of the base (``signoff run signoff/misty_dc.toml
--record``, 18 minutes) ended with 13 checks passed and these open::

   OPEN  placement    3 of 4 items passed      7 diodes 27.6 um from a tap
   OPEN  routing      4 of 27 items passed     54,197 router violations, 63,522 shorts
   OPEN  antenna      0 of 1 items passed      889 nets
   OPEN  drc                                   88,601 violations
   OPEN  lvs          8 of 11 items passed     1,268 shorts, wires into the SRAMs' edges
   OPEN  slack        37 of 48 items passed    setup -5.71 ns (func, ss); shift hold -8.0 ns
   OPEN  clocks       15 of 22 items passed    port skew 1.90 ns; clock-pin slew 3.08 ns
   OPEN  electrical   6 of 19 items passed     scan_enable buffers' inputs at 52.6 ns

The checks that passed include ``rtl`` (7 of 7 items, the first time on a
final netlist), ``gatesim`` (24 of 24), ``equiv``, ``crossings``, ``power``
(99.99 mW on the workload, 74.1 mW of it in the SRAMs) and ``ir`` (1.63%,
29.3 mV). The run's first verdict was FAIL only because pending rows for
``rtl``, ``power``, ``ir``, ``corners``, ``parasitics``, ``sdc``,
``constrained``, ``exceptions`` and ``record`` no longer had anything
under them. They were removed, and the others rewritten with the figures
above.

The project's own checks on the final base:

======================== ======================================= ========
Check                    Result                                  Verdict
======================== ======================================= ========
Clock insertion, skew    11.50 ns, 4.78 ns at ss_100C_1v60       fail
                         (sign-off's extraction)
Idle power               22.0% (7.90 of 35.98 mW)                fail
Scan flush               8 chains, 1,355 to 1,356 flip-flops,    pass
                         no mismatch
Reset X-check            5 of 5                                  pass
======================== ======================================= ========

The idle figure rose from 11.4% on the placed design of run 020 because of
the clock tree: 5.2 of the 7.90 mW are top-level cells, mostly the tree
builder's balancing delay buffers ahead of the plane gates, which toggle in
idle. The electrical misses on ``scan_en`` come from its case analysis in
the SDC, which makes the repair skip the net, and the clock-pin slew at the
lockup latches from the scan order, which moves the end of a block without
moving its latch.

Revision B
----------

Revision B's route stopped after two passes with 541,226 violations. Its
whole sign-off (``-D level=misty_dc_b -D revision=b --record``) gave SIGNOFF
OPEN with 21 checks passed and the same eight open, with these figures:
50,543 router violations and 56,932 shorts, 1,190 antenna nets, 79,989 DRC
violations, setup -3.42 ns and recovery -0.35 ns in func at ss_100C_1v60,
shift hold -6.8 ns and removal -7.3 ns, port skew 2.29 ns, and the
scan_enable buffers' inputs at 42.5 ns. IR drop is 2.52% (45.3 mV). The scan
flush passes on its final netlist, and the clock check reads 11.14 ns and
5.41 ns.

After the run, ``make handoff REVISION=b``, which depends on the whole
flow, judged revision B's synthesis out of date and ran B's flow again from
synthesis through the tree before it was stopped. The final database, GDS
and route were not touched (their files keep their times), and the views
were then written from them by the hand-off script directly. The cause of
make's judgement was not found, so the hand-off target can still remake a
revision's flow.

The base's whole sign-off was run a second time after the pending rows were
rewritten, and gave SIGNOFF OPEN with 22 checks passed.
