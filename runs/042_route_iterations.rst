Run 042: global routing stopped at its tenth extra iteration, antenna repair in five rounds
===========================================================================================

Run 039's global routes ended with 13,374 (base) and 15,490 (revision B)
overflow after the 30 extra iterations that the flow asked for. The router
writes a congestion report every few iterations, and those reports showed
the overflow falling to a plateau from the tenth to the twentieth iteration
and rising again by the 25th (the overflow summed over each report's
markers)::

   iteration       5       10      15      20      25      30
   base       15,872    8,736   9,292   8,671  16,870  13,561
   B          14,810    8,615   9,275   9,078  17,276  15,621

The router ends with the solution that its last iteration leaves, not with
the best one that it saw: after thirty iterations the final 15,490 of
revision B is near the last report's 15,621, not the tenth's 8,615. On run
039's databases after the tree, ORFS's global route with overflow allowed
was run again with other iteration counts (four threads, each in a folder
of its own), and the final overflow after layer assignment read::

   iterations         10          15          20          30 (run 039)
   B overflow      8,653       9,481      34,878      15,490
   B wire (um) 4,083,647   4,165,550   4,572,705   4,585,070
   base overflow   8,887                   31,738      13,374
   base wire (um) 4,264,317               4,717,854   4,690,468

A run of twenty iterations with a report after each one gave its lowest
markers' overflow at the eleventh (8,452, B) and thirteenth (8,635, base),
but a final overflow three to four times its last report's: after layer
assignment the final figure follows the per-iteration reports only loosely,
so the count was set from the measured finals. The flow now stops at the
tenth iteration (commit 1d56095) and writes a report after each one. The
first commit of this change (f1765d8) stopped at the eleventh from the
per-iteration reports alone, and was replaced before any run used it.

Each antenna repair round also reroutes the nets that it changed, and two
rounds left 157 (B) and 175 (base) nets over the rule at global route in the
trials. The hook now allows five rounds, as the kit's notes advise for
sky130hd.

Both revisions were then built by ``make signoff ROUTE_WITH_OVERFLOW=1`` in
the project's build folder at commit 1d56095. Every stage ran again, since
the flow's configuration file changed, and synthesis, placement and the tree
gave run 039's files exactly (the same checksums of the netlist,
``3_place.odb`` and ``4_cts.odb`` on both revisions). The base's global
route at eight threads ended with the 8,887 of the four-thread trial.

Result
------

Figures of sign-off, run with ``--record`` at commit 1d56095 on both
revisions, and of the own checks, against run 039 (commit d05a093, the same
as run 037):

============================================== ============================== ==============================
Figure                                         Base, 039 -> 042               Revision B, 039 -> 042
============================================== ============================== ==============================
global-route overflow                          13,374 -> 8,887                15,490 -> 8,653
router violations (sign-off)                   19,140 -> 18,779               19,295 -> 18,988
router shorts (sign-off)                       11,507 -> 14,521               13,069 -> 16,104
detailed route, own count after three passes   93,124 -> 84,108               105,857 -> 77,125
DRC violations                                 24,045 -> 20,071               26,762 -> 17,618
nets over the antenna rule                     369 -> 276                     348 -> 238
LVS shorts                                     1,302 -> 1,299                 1,301 -> 1,307
wire length (sign-off, um)                     3,527,940 -> 3,374,793         3,398,650 -> 3,189,354
setup, func, ss (ns, endpoints)                -3.72, 908 -> -3.26, 329       -7.10, 821 -> -2.90, 123
hold, func, ss / ff (ns)                       -0.21 / -0.16 -> -0.31 / -0.15 -0.20 / -0.10 -> -0.20 / -0.10
recovery, func, ss (ns)                        -1.08 -> passes                passes
scan_out, func, ss (ns)                        -2.93 -> -2.36                 -1.53 -> -1.04
hold, shift, ss (ns, endpoints)                -0.56, 23 -> -0.31, 3          -1.01, 33 -> -0.74, 28
clk_core port skew, func, ss (ns)              0.534 -> passes                0.690 -> 0.565
pins over the 1.5 ns slew limit, ss            3,540 -> 4,266                 3,498 -> 4,009
clock insertion and skew, extracted (ns)       5.93, 2.23 -> 5.38, 1.45       5.33, 1.75 -> 5.47, 1.47
clock-tree pins over 0.24 ns, ss               2,518 -> 2,423                 2,444 -> 2,248
band density, final layout                     72.6% -> 73.2%                 76.4% -> 76.9%
idle power, share of full load                 41.9% -> 41.6%                 41.4% -> 42.0%
============================================== ============================== ==============================

Most figures improved. Setup at the slow corner improved most in revision
B, from -7.10 to -2.90 ns, because fewer nets detour over the macros, and
the recovery miss from ``rst_pix_n`` in the base is gone. These got worse:
the router's shorts and the pins over the slew limit (detailed routing still
stops after three passes, with about 84,000 and 77,000 violations in its own
count, and its last pass leaves more of them as shorts), the base's func hold
at the slow corner (-0.21 to -0.31 ns, at a scan input of the output FIFO's
write-pointer synchronizer), revision B's extracted clock insertion (5.33 to
5.47 ns) and idle share (41.4% to 42.0%), and the final band density, which
the five antenna rounds' diodes raise (5,357 to 7,597 diodes in the base,
5,228 to 7,403 in revision B, about 5,500 um2 more in each). A new miss is removal in ``shift`` at
the typical corner in the base, 2 endpoints by -0.05 ns at a reset
synchronizer of ``rst_apb_n``.

``make signoff`` took 3 h 8 min, with trial runs and a CI run beside it
for part of the time. The verdicts stay SIGNOFF OPEN on both revisions, 22
checks passed on each,
with the same open checks as run 039 (routing, antenna, DRC, LVS, slack,
clocks, electrical). The own checks fail where they failed before (band
density, clock insertion and skew, clock-tree slew, idle power); scan flush
and the reset X-check pass.

Layout pictures of both revisions (``make picture``) replace run 037's in
``doc/images``.
