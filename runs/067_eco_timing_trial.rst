Run 067: the ECO round on revision B's nearly finished route (trial, stopped)
=============================================================================

Run 060 left revision B within 74 of the router's own violations of a
finished route, with func setup -0.72 ns at 70 endpoints, 2,034 pins over
the slew limit and 158 over the capacitance limit at ss_100C_1v60, and 219
nets breaking an antenna rule. The ECO round (``make flow-eco ECO=1``,
``flow/scripts/eco.tcl``) had only been tried on routes with hundreds of
router violations left (runs 054 and 056), where it traded routing for
timing. This trial ran it on run 060's revision B, in a build folder of
its own (a copy of run 060's revision B databases, identical to the
project's build, since the sign-off of this session's run 066 reproduced
run 060's figures of revision B), at seven threads beside run 066's base
route.

Changes tried
-------------

- The repair may not use ``buf_1``, ``clkbuf_1``, ``buf_2`` or
  ``clkbuf_2``. A net that the repair makes has no parasitics until it is
  routed, so the repair sizes its driver for the pins' load alone; run 056's
  worst new paths ran through such buffers (a ``clkbuf_1`` on a net routed
  to 838 fF). A first start also made the resizer's placement estimate
  before reading sign-off's parasitics, so that new nets would get an
  estimate; the repair then stopped at once with
  ``[ERROR EST-0104] inconsistent parasitics state``, so that part was
  taken out.
- The round's detailed route repairs antennas after routing, in up to
  three rounds (ORFS's ``SKIP_ANTENNA_REPAIR_POST_DRT=0`` with
  ``MAX_REPAIR_ANTENNAS_ITER_DRT=3``, on the round's command line only).

The repair
----------

The round's own timing (``func`` constraints, sign-off's parasitics of run
060 at ss_100C_1v60 and ff_n40C_1v95):

====================================== ================ ================
Figure                                 before           after the repair
                                                        and legalization
====================================== ================ ================
worst setup (all path groups)          -1.022 ns        -1.022 ns
total negative setup slack             -11.478 ns       -1.473 ns
worst hold                             -0.179 ns        -0.179 ns
slew violations                        2,294            804
capacitance violations                 158              14
====================================== ================ ================

``repair_design`` found 436 slew and 16 capacitance violations, resized
144 cells and inserted 230 buffers in 437 nets; the setup repair worked on
71 endpoints, resized 23 cells and swapped pins on 2, and stopped with
``RSZ-0062 Unable to repair all setup violations`` (its buffering failed
on the output FIFO's ``storage[9][21]`` driver, the start of the
``scan_out[7]`` path, with ``RSZ-0075 makeBufferedNet failed``); the hold
repair inserted 155 buffers for 164 endpoints and stopped with
``RSZ-0064`` at -0.179 ns on ``u_pixel_buffer0/memory[12][21]``'s scan
input. In all 330 cells were added and 167 resized. Legalization freed
7,872 unchanged cells round them, took out 55 new buffers again for their
distance and locked 203 unchanged cells where they were; it still moved 132
new and 10 resized cells by 20 um or more, the farthest the AXI input
ports' hold cells (``hold8069`` 493.3 um, ``hold6533`` 484.7 um,
``hold6581`` 475.1 um). 2,724 nets were touched and the wires of 2,394
removed.

The detailed route
------------------

==================================== ===========================================
Passes                               router's own count
==================================== ===========================================
1 to 5                               24,161 / 5,783 / 4,811 / 1,942 / 1,221
6 to 11                              934 / 852 / 828 / 764 / 759 / 737
==================================== ===========================================

The route of run 060 had 74 left before the round. After eleven passes in
about 40 minutes the count fell by only 22 over the last three passes, an
order of magnitude above where it began, so the run was stopped during the
twelfth pass. No database past the round's global route was kept and
nothing of it went through sign-off; the antenna repair after routing did
not run, since it comes after the detailed route.

Finding
-------

On a nearly finished route the timing round still touches far more nets
than it repairs (2,724 nets for 437 design-rule nets, 71 setup and 164 hold
endpoints), because every unchanged cell that legalization shifts has its
nets routed again, and these nets, laid again through a full band, leave
ten times the violations of the route that it started from. The buffer
floor is kept in the round (it did what it was meant to on the sizes); the
round stays opt-in. The antenna repair after routing was then tried alone
(run 068).
