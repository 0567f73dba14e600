Run 038: one ECO round on the routed databases
==============================================

Run 037 left both revisions routed with the global route's overflow in them,
and sign-off found setup misses at 908 (base) and 821 (revision B)
endpoints, a few hold misses, and 3,500 pins over the slew limit on the
detoured nets. This run adds the flow's last stage, an ECO round on the final database
against sign-off's own extraction (flow/scripts/eco.tcl, ``make flow-eco
ECO=1``; specification, ECO on the routed database), runs it on run 037's
final databases of both revisions, and takes both results through the whole
sign-off. The flow before the ECO stage is unchanged, so every earlier stage
is run 037's.

The stage
---------

Sign-off extracts the final database at both corners into the stage's own
folder (``signoff run --only parasitics -D variant=REVISION``). The ECO
script reads those files, one a corner, with the ``func`` constraints, which
hold ``scan_en`` and ``scan_mode`` at 0 as sign-off's ``func`` mode does. Its
first timing on the base's run 037 database equals sign-off's: -3.719 ns
worst setup at ss_100C_1v60. It removes the fill cells, repairs design
rules, setup (``-repair_tns 100``, ten passes) and hold with the flow's 0.15
ns margin, and legalizes only the new and resized cells (every other cell is
locked around the placer). It then removes every signal wire, and ORFS's
global route, detailed route, final report and GDS steps route the block
again in the ECO variant (``base_eco``, ``b_eco``) with the flow's settings
and hooks. Sign-off, the hand-off and the own checks now read that variant.

The first version of the round followed the usual ECO recipe: incremental
global routing of only the nets whose pins changed or moved (1,716 in the
base), then the detailed router. The incremental route reported a capacity of
26,796,933 (the whole first route had 822,218) and ended with 19,696
overflow, more than the first route's 13,374 over the whole block::

   [INFO GRT-0009] rerouting 1716 nets.
   Total         26796933         85947            0.32%            10 / 11 / 19696

The detailed router, which routes the whole block again from the guides, then
left 173,785 and 136,717 violations after its first two passes, against run
037's 137,386 and 95,336, so both revisions' rounds were stopped. The same
incremental route without the project's layer adjustments (a trial session
on the base) reported a capacity of 340,230 and still ended with 17,539
overflow for 1,717 nets: the first route has filled the grid, so every net
routed again finds no room. The round therefore routes the whole block
again, from the antenna repair on, as the first route did: it also removes
the first route's 5,357 (base) and 5,228 (revision B) antenna diodes, which
the global route stage inserts again for the new routes. (A run that kept
them ended global routing with 15,938 overflow in the base and 19,573 in
revision B, and a run before that stopped in the grid check before detailed
routing, because the repair, without the platform's dont-use list, had sized
a buffer to a probe cell; the script now applies the list.) A version that read the flow's own
constraints, in which ``scan_en`` is free, started from -6.54 ns on scan
paths that sign-off's ``func`` mode does not time, and was changed before
any result was kept. Reading the ``shift`` constraints into a second mode of
the same session stops in sign-off's port-delay helper (``axi_arready already
has an input delay with a reference pin``), so hold in ``shift`` is not
repaired by the round.

The ECO's own log, before routing (sign-off's parasitics for unchanged nets,
the repair's estimate for the nets it touched)::

   base  before  setup -3.719 ns, TNS -791.0 ns, hold -0.211 ns, 3,828 slew and 378 capacitance violations
   base  after   setup -2.849 ns, TNS   -9.2 ns, hold -0.066 ns, 1,763 slew and  46 capacitance violations
   B     before  setup -7.099 ns, TNS -674.5 ns, hold -0.294 ns, 3,734 slew and 405 capacitance violations
   B     after   setup -4.160 ns, TNS   -9.1 ns, hold -0.294 ns, 1,783 slew and  63 capacitance violations

   base  560 cells added, 464 resized
   B     436 cells added, 468 resized

The slew counts include clock-path pins against the 0.24 ns limit, which the
design-rule repair does not touch. The hold misses left in revision B
(RSZ-0064) are at scan inputs of pixel-buffer words; the worst is the first
flip-flop of chain 5, straight behind ``scan_in[5]``, where the tester's 10
ns input budget leaves the path little setup slack to give::

   u_pixel_buffer0/memory[1][47]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)    4.28    3.99   -0.29 (VIOLATED)
   u_pixel_buffer0/memory[4][26]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)    4.31    4.07   -0.24 (VIOLATED)

(read on run 037's database of revision B with sign-off's parasitics).

Results
-------

Both revisions went through the round at commit 4c95ebf (base at eight
threads, revision B at seven) and through the whole sign-off in both modes.
Global routing of the repaired netlists, with the antenna repair::

   base  met1 4397  met2 6388  met3 1674  met4 2229  met5 259  total 14947   (run 037: 13374)
   B     met1 4619  met2 8404  met3 1993  met4 3429  met5 220  total 18665   (run 037: 15490)

Detailed routing, violations after its three passes::

   base  147,902  102,771   99,908   (run 037: 137,386   95,336   93,124)
   B     177,625  133,320  129,768   (run 037: 150,579  110,549  105,857)

Sign-off (``SIGNOFF OPEN`` with 22 passed on both, as in run 037):

================================= ===================== =====================
Figure                            Base, run 037 -> 038  B, run 037 -> 038
================================= ===================== =====================
Router violations                 19,140 -> 19,370      19,295 -> 35,517
Shorts (routing check)            11,507 -> 13,105      13,069 -> 16,814
DRC violations                    24,045 -> 25,507      26,762 -> 32,046
Nets breaking an antenna rule     369 -> 366            348 -> 365
LVS shorts                        1,302 -> 1,351        1,301 -> 1,289
Setup, func, ss: worst            -3.72 -> -17.69 ns    -7.10 -> -15.65 ns
Setup, func, ss: endpoints, total 908, 777 ns ->        821, 669 ns ->
                                  846, 506 ns           657, 289 ns
Hold, func, ss / ff               -0.21 / -0.16 ->      -0.20 / -0.10 ->
                                  -0.14 / -0.10 ns      -0.20 / -0.11 ns
Recovery, func, ss                -1.08 -> -18.23 ns    passes -> -0.74 ns
``scan_out``, func, ss            -2.93 -> -5.52 ns     -1.53 -> -2.89 ns
Hold, shift, ss                   -0.56 (23) ->         -1.01 (33) ->
                                  -1.26 ns (6)          -1.03 ns (32)
Removal, shift, tt                passes -> -0.05 ns    passes -> passes
Port-register skew, func, ss      clk_core 0.53 ->      clk_core 0.69 -> 0.75,
                                  0.39 ns (passes)      clk_pix 1.21 -> 1.23 ns
Clock-pin slew at typical         1,868 -> 1,996 over   1,752 -> 1,861 over
Pins over the slew limit (ss)     3,540 -> 2,237        3,498 -> 2,623
Pins over their capacitance limit 378 -> 142            405 -> 185
Cell area                         555,326 -> 561,681    548,945 -> 554,703
                                  um2                   um2
================================= ===================== =====================

The round did what it was built to do on the database it read: the total
negative setup slack fell by a third in the base and by more than half in
revision B, the pins over the slew limit by a quarter to a third, and those
over their capacitance limit by more than half. But the block had
to be routed again, and the new route, with 12% and 20% more global-route
overflow, detoured other nets. The worst paths are new detours: in the base
``rst_pix_n`` now drives a clkbuf_1 (``wire8329``) that the design-rule
repair put on the port's wire ahead of its input buffer for the old route,
and which on the new
route drives 1,185 fF against its 81 fF limit (22.4 ns of slew at its
load). In revision B the router's violations nearly doubled.

Kept and not kept
-----------------

The stage is kept, behind ``ECO=1`` (commit 4c95ebf): ``make flow-eco
ECO=1`` runs it, and ``make signoff ECO=1`` signs off and hands off its
databases. By default sign-off and the hand-off read the final stage's
databases of run 037 again, which are the better routed ones. The round
cannot be incremental while the first route leaves the grid full, and
without that it changes the route that its repairs were made for; it belongs
after a route without overflow, which does not exist yet.

Sign-off of run 037's databases was run again at commit 4c95ebf (both
modes, ``--record``), and gave every figure of run 037 again on both
revisions (only the simulation times differ). The hand-off views, the own
checks and ``--release`` (SIGNOFF FAIL, 23 passed on each) were run on them
at the same commit, for release 1.0.

Not run
-------

Hold in ``shift`` is not in the round (above). ``make flow-status ECO=1``
now reports the round as changed, because the sign-off configurations'
default variant went back from the round's to the final stage's after the
run (the round passes its own with ``-D``); its scripts are unchanged since
the run. The own checks (clock
insertion, clock-tree slew, band density, idle power, scan flush) and the
hand-off were not run on the round's databases. The trials on the synthesis
mapping and the clock drivers below did not go through the flow.

Weakness found
--------------

flow/scripts/shift_hold.tcl, the tree stage's hold repair under the
``shift`` constraints, does not apply the platform's dont-use list either.
A count of every cell in run 037's final databases of both revisions found no
dont-use cell, so it did not matter in that run, but the script can pick
one. It was not changed, because a change would redo both revisions from the
tree stage.


Weighed and not kept
--------------------

**Larger clock drivers.** On the base's run 037 database with sign-off's
parasitics, 2,358 clock pins were over 0.24 ns, behind 165 drivers, 126 of
them clkbuf_16 already. A trial session sized every other driver up one
step (39 cells) and read the clock pins again: 2,179 over, 133 drivers all
clkbuf_16, and worst hold from -0.211 to -0.268 ns. The slow clock pins sit
on detoured clock wires, which a larger driver does not cure, so the step is
not in the ECO.

**An area-oriented mapping.** The synthesis maps with ABC's ``map`` for
delay and then buffers and sizes. On the frozen RTL, ABC's ``amap`` gives
30,885 standard cells and 350,993 um2, against the flow's 46,105 and 396,985
um2, with 31,625 nets against 46,845 (``map -a``: 38,195 cells, 364,860 um2;
``map`` without the buffering and sizing: 44,041 cells, 382,560 um2;
synthesis only, in folders of their own). The outline follows the
scan-replaced netlist at 42% and 47%, and revision B's width cannot shrink
below the macros and the row's channels, so the ``amap`` netlist, about
419,000 um2 once scan-replaced, would make the core about 50 um lower
(about 1,378 um in place of 1,428 um). The band would lose the same height,
and the strip and channel beside the CLUTs, 133 um together, which carry the
binding cut, would keep about 83 um. The nets of that cut come from the data
flow (line-buffer capture, the mixer's inputs, CLUT loads and timing
registers) and would not fall with the mapping, so the trade was counted and
not tried.
