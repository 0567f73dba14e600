Run 072: both revisions laid out again after the CLUT write-pin mend
====================================================================

The RTL of commit 6721d92 adds one mend to run 069's four repairs: a core
reset changes a CLUT SRAM's write pins only at an edge of ``clk_core``
(the write registers on the ungated core clock, the queue pointers and the
write enable cleared by the core reset taken through two flip-flops of
``clk_core``, the address and data without a reset). Commit 895c491 keeps a
three-stage synchronizer whole in the scan chains, whose split failed run
070's crossings check, and runs the detailed route with overflow in two
stages (see below). The floorplan, the constraints and the rest of the
flow are run 069's.

Synthesis to global routing (first start)
-----------------------------------------

``flow-synth`` (base), then ``flow-grt`` of both revisions side by side with
``ROUTE_WITH_OVERFLOW=1``, at the flow's thread counts (eight and six),
17:10 to 17:58 on the project's build folder. Synthesis found 1_2_yosys.v
without the assertion's register ``gate_enable_before``. The scan stitch
reports 10,854 scan flip-flops in 10,822 chain units, 27 of them
synchronizers (five of three stages), in both revisions.

================================= ================= =================
Figure                            Base              Revision B
================================= ================= =================
floorplan / GP / tree / global    6.6 / 3.9 / 4.7 / 6.7 / 3.6 / 5.0 /
route (min)                       25.3              29.6
timing-driven GP buffers (first   1,156             1,172
iteration, deleted)
first global route overflow (run  2,546 (1,799)     2,191 (2,393)
069)
last extra iteration: overflow,   2,345, 1,252 on   2,002, 1,203 on
of it in capacity-0 tiles         93 nets           82 nets
setup WNS after the repair at the -0.809 ns at      -0.952 ns at
global route's estimate           scan_out[5]       scan_out[5]
hold WNS after the repair         -0.245 ns (scan   -0.232 ns (scan
                                  input to a pixel  input to a pixel
                                  buffer word)      buffer word)
antenna violations after five     110               123
rounds of diodes and jumpers
================================= ================= =================

The capacity-0 overflow lies where run 070 found it, over and around CLUT 0
(200 um squares at x 1,000 to 1,400 um, y 800 to 1,000 um) and over the
north macros, on the nets of line buffer 0, CLUT 0's read address and plane
1's mixer. The overflow moves by several hundred with a small change of the
netlist (base up by 747, revision B down by 202), as it did between runs
066 and 069.

Detailed route in two stages
----------------------------

Run 070's base took 6 h 43 min for its twenty passes, so a layout started
in one working session could not reach sign-off in it. With
``ROUTE_WITH_OVERFLOW=1`` the route now runs as stage ``drt1`` (passes 0
to 9 from the global route, saved as ``5_2_route_part1.odb`` with its
stamp) and stage ``route`` (the router started again on that database in
the variant ``REVISION_part2``: passes 0 to 2 route only nets without
wires, then ten repair passes with the settings of passes 3 to 12). A
session that ends in the second stage keeps the first. The second stage's
settings are not those of a single twenty-pass route's passes 10 to 19, so
the route's end can differ from one that ran without the split.

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 895c491 started the
detailed routes at 18:49, both revisions side by side. A second start of the
second stage's mechanism, on run 070's routed base database in a scratch
folder at two threads (``do-5_2_route`` in a ``base_part2`` variant with
``DETAILED_ROUTE_END_ITERATION=3``), kept the wires: passes 0 to 2 ended
at 625, 626 and 626 of the router's own violations (626 before), pass 3 at
612, in 44 min, most of it pin access.

Outline fixed, layout started again
-----------------------------------

CI at commit 895c491 (``bash .ci/run`` in a fresh clone with an empty HOME,
58 min) failed in ``make early REVISION=b``: the floorplan check found
revision B's starting utilization at 46.95% against 47% within one site
(0.03%). The outline script counted the synthesized netlist before ORFS's
floorplan removes dead logic (43 instances, 20 of them flip-flops) and
gives each tie load a tie cell of its own, so it counted 464,058 um2 against
the 463,653 um2 that enter placement, and made revision B two sites too
wide (4,692). Commit b0f8d6a runs ``eliminate_dead_logic`` in the outline
hook before counting and counts one tie cell per load: 463,630 um2,
revision B 4,690 sites (2,157.40 um, 82.80 um narrower than the base), the
base's 524 rows unchanged. The base's floorplan database changes too (it
keeps revision B's width, which its global placement uses for the band
kept free east of B's edge), so both revisions' detailed routes were
stopped at 19:58 (revision B's by its router's id at 19:52, the base's with
the make's process group), and ``make signoff ROUTE_WITH_OVERFLOW=1``
started again at 20:00 from the new floorplans.

Second start: placement to global routing
-----------------------------------------

Synthesis and the floorplans came from the check of commit b0f8d6a in a
scratch worktree (the same stage keys), so the run began at placement and
reached the detailed route at 20:32 (base) and 20:38 (revision B).

================================= ================= =================
Figure                            Base              Revision B
================================= ================= =================
first global route overflow       2,171             2,739
(first start)                     (2,546)           (2,191)
last extra iteration: overflow,   1,966, 1,130      2,578, 1,547
of it in capacity-0 tiles
setup WNS after the repair at the -0.937 ns at      -0.087 ns at
global route's estimate           scan_out[6]       scan_out[3]
hold WNS after the repair         -0.234 ns         -0.102 ns
antenna violations left           92                139
================================= ================= =================

A change of 0.92 um in revision B's width (and in the base's band kept
free east of it) moved the first global route's overflow by -375 and +548:
the overflow is a property of the placement's chance arrangement around
CLUT 0 more than of the netlist, and the route's length follows it.

CI at commit 79d8f72 (fresh clone, empty HOME, at low priority beside the
route) passed in 3,340 s; its floorplan checks give 41.99% (base, within
0.23%) and 47.01% (revision B, within 0.03%) starting utilization.

Stage drt1
----------

The router's own counts after each pass of stage drt1:

=========== ======================================================
Revision    Passes 0 to 9
=========== ======================================================
base        49,580 / 24,301 / 23,235 / 9,127 / 4,633 / 3,206 /
            2,370 / 2,120 / 1,981 / 1,874 (2 h 40 min, ended 23:09)
revision B  64,739 / 36,779 / 35,479 / 19,517 / 13,923 / 11,509 /
            10,057 / 9,018 / 8,428 / 8,027 (5 h 25 min, ended 02:02)
=========== ======================================================

Revision B's passes took 21 to 50 min each at six threads (412% of CPU) and
its count after ten passes is four times the base's (run 070's base: 626
after twenty). Both drt1 stages saved their databases and stamps.

Where the violations lie after drt1 (the router's report ``5_route_drc.rpt``
of each revision, counted by 200 um squares of the die; a scratch reading,
not a flow step):

- revision B: 4,827 of 8,027 (6,414 shorts, 1,606 spacing in all; 2,869 on
  met1 and 1,564 on met2 in that square) lie at x 600 to 800 um, y 800 to
  1,000 um, most of them at x 640 to 800 um, y 940 to 1,000 um: under the
  south edge of line buffer 0's first SRAM and the mouth of the AXI channel
  between it and the second (x 728 to 786 um), on nets of plane 0's pixel
  buffer, scan enables, a clock-gate leaf, line buffer 0's write data and
  ``axi_rdata[3]``. The global route's last extra iteration had only 52 of
  its overflow in that square (476 around CLUT 0), and the cell density
  there after the tree is that of the base (40 um windows 0.46 to 0.91 in
  both), so the knot is a detailed-route one, at the channel's mouth;
- base: 954 of 1,874 lie at x 1,200 to 1,400 um, y 800 to 1,000 um, around
  CLUT 0, where the global route's capacity-0 overflow is, and 367 in the
  same square as revision B's.

Second stage: a pin without access point
----------------------------------------

The base's second stage (``base_part2``, started 23:09) stopped after 10 min
in its first pass with ``[ERROR DRT-1231] Pin
u_regs/slot_table_register[12]$_DFFE_PN1P_/SCE does not have access
point``, the failure that the ECO round met on run 053 (a register that the
route's kept wires close in). The make that ran run 072 ended with the
working session during revision B's second stage.

Commit 7d6e133 gives the second stage the ECO round's remedy
(flow/scripts/eco_unroute.tcl removes the kept wires of the instance's
nets, keeping their guides, and the router starts again, at most twelve
times). Commit ede1928 splits revision B's remaining passes into two saved
stages, drt2 (passes 3 to 7 in ``b_part2``) and route (passes 3 to 7 in
``b_part3``), so that a session that ends in the route keeps the first
five repair passes. ``make signoff ROUTE_WITH_OVERFLOW=1`` started at 04:04
on 2026-12-31 from the saved drt1 stages; revision B's second stage was
stopped by its make's id at 04:11 and ``make signoff-b
ROUTE_WITH_OVERFLOW=1`` started at 04:12 at commit ede1928. In the base the
stage removed the wires of six nets of ``u_regs/slot_table_register[12]``
(among them its clock leaf and its scan enable) and started the router
again.

Revision B: stage drt2 and the end of its route
-----------------------------------------------

Stage drt2 (``b_part2``, started 04:12, ended 05:51, 1 h 40 min, 304% of
the CPU on six threads) gave, after passes 0 to 7 of the restarted router:
8,041 / 8,042 / 8,046 / 7,729 / 7,443 / 7,382 / 7,364 / 7,120 (the repair
passes 3 to 7 took 13 to 22 min each). The restart's three incremental
passes added 14 violations; the five repair passes took off 926 (11.5%),
less than drt1's last two passes took off (991, from 9,018). At that rate the five
passes of a third stage would have left about 6,300, far from an end, so
the route of the AXI channel's mouth does not converge with more passes of
these settings. Commit 49a0ab5 makes revision B's route stage take drt2's
wires as they are unless ``ROUTE_PART3_END_ITERATION`` is set; the make
started at 04:12 was stopped by its process group's id at 05:52, seconds
after drt2's stamp was written and before the third stage's router began,
and ``make signoff-b ROUTE_WITH_OVERFLOW=1`` started again at 05:52 at that
commit, so revision B's sign-off of run 072 reads a fifteen-pass route
that the router left with 7,120 of its own violations.

Base: the second stage
----------------------

After the wires of ``u_regs/slot_table_register[12]``'s six nets were
removed, the restarted router (``base_part2``, 04:14 to 06:19, 2 h 6 min,
240% of the CPU on eight threads) gave after passes 0 to 12: 1,916 / 1,873
/ 1,882 / 1,732 / 1,712 / 1,610 / 1,536 / 1,517 / 1,499 / 1,418 / 1,069 /
1,034 / 984. The base's route is twenty passes (ten and ten repair passes
after the restart) with 984 of the router's own violations left (run 070:
626 after twenty passes of one route on run 069's placement). Fill, the
route's views and the final stage followed by 06:22.

Sign-off
--------

The first sign-off of each revision (``make signoff-b``, ended 06:22;
the base's within ``make signoff``, ended 06:50) gave SIGNOFF FAIL with 21
passed on both, the failed check being crossings with "nothing fails under
the pending row misty_dc*:crossings: remove the row": the scan stitch of
commit 895c491 keeps every three-stage synchronizer whole, and the
crossings check passes on both layouts. The row was removed (commit
3e9b31d) and sign-off ran again on the same databases with ``--record``
(revision B 06:44 to 07:19, base from 06:51), which gives the figures
below and ``runs/signoff.csv``.

=================== ================================ ================================
Group               Base (twenty passes, 984 left)   Revision B (fifteen, 7,120 left)
=================== ================================ ================================
verdict             SIGNOFF OPEN, 22 passed          SIGNOFF OPEN, 22 passed
crossings           pass                             pass
routing             943 router violations (met1-5    6,791 (2,097 met1 shorts, 1,623
                    shorts 787, spacing 156), 101    met2, 1,048 met3; 1,395 shorts
                    shorts between signal nets; no   between signal nets); no open
                    open net                         net
antenna             168 nets                         248 nets
drc                 320 (m1.2 62, m2.2 143, m3.2     1,538 (m1.2 469, m2.2 628, m3.2
                    40, m5.2 65)                     149, m5.2 185)
lvs                 24 shorts, 523 wires at SRAM     58 shorts, 1,658 wires at SRAM
                    edges (486 at CLUT macros)       edges (1,007 at CLUT macros)
func setup, ss      -2.96 ns, 32 endpoints (17.2 ns  -3.95 ns, 299 endpoints (172.7
                    in all), plane 0's buffer read   ns), u_decoder0 to plane 0's
                    word to line buffer 0's ``csb1`` pixel buffer read data
outputs, ss         -1.81 ns at scan_out[6]          -0.54 ns at scan_out[4]
func hold ss / ff   -0.31 / -0.15 ns (scan inputs)   -0.13 / -0.10 ns (scan inputs)
shift hold, ss      -0.89 ns, 8 endpoints (output    -1.06 ns, 23 (output FIFO to
                    FIFO's write pointer sync)       the timing generator's lock)
shift removal, ss   -0.055 ns, 6 (rst_apb_n's link   pass
                    reset synchronizer)
clocks              clk_pix port skew 1.95 ns; 1,805 clk_pix port skew 1.10 ns; 2,211
                    of 10,870 clock pins over 150 ps of 10,872 pins over 150 ps at tt
                    at tt (worst 2.16 ns)            (worst 2.11 ns)
electrical, ss      1,691 pins over slew, 148 over   2,525 over slew, 200 over
                    capacitance                      capacitance
IR drop             1.70% (30.6 mV)                  1.96% (35.3 mV)
power (workload)    104.4 mW                         104.4 mW
=================== ================================ ================================

Revision B's figures are those of a route that the router left with 7,120
of its own violations: its shorts and detours, most of them at the AXI
channel's mouth under line buffer 0's first SRAM and in plane 0's pixel
buffer beside it, also make its worst setup paths (u_decoder0 to the pixel
buffer's read data there). The base's worst setup path runs from plane 0's
buffer read word to line buffer 0's third SRAM's read enable.

Hand-off and own checks
-----------------------

``make handoff REVISION=b`` (06:28 to 06:40, on the first sign-off's
parasitics, which the second extraction repeats apart from the date line)
and ``make handoff REVISION=base`` (07:26 to 07:38) wrote both revisions'
views; ``make own-checks`` then ran (07:38 to 08:17) and failed where
below:

=============================== ========================= =========================
Own check                       Base                      Revision B
=============================== ========================= =========================
reset X-check, reset domains    pass                      (same RTL)
floorplan check                 pass, 41.99%              pass, 47.01%
band density after tree / final FAIL 71.4% / 73.5% (76    FAIL 75.8% / 78.5% (76
                                and 77 of 102 squares     and 79 of 96 squares
                                over 62%)                 over 66%)
core clock, late derate, ss     FAIL 5.26 ns, skew 1.48   FAIL 5.13 ns, skew 1.29
clock-tree slew, ss             FAIL 2,258 of 14,781      FAIL 2,509 of 14,713
                                pins, worst 3.17 ns       pins, worst 3.12 ns
scan flush, 8 chains            pass (1,613 shifts)       pass
idle power                      FAIL 43.3% (13.92 of      FAIL 43.7% (14.12 of
                                32.12 mW)                 32.33 mW)
pin check                       pass (210 north and west pins kept, 29 east
                                pins in order)
=============================== ========================= =========================

``make pin-table`` on run 072's base pin order writes the committed pin
table unchanged. The netlist simulations behind the idle figures report
the four ``pix_hsync`` errors at h 1390 to 1393 of line 0 seen since run
027; sign-off's gatesim passes on both final netlists.

Open after run 072
------------------

Neither revision is signed off (SIGNOFF OPEN, 22 passed each). The base's
route stops with 984 of the router's own violations, most of them around
CLUT 0, where the global route's capacity-0 overflow lies. Revision B's
route does not converge at the AXI channel's mouth: its wires cross line
buffer 0's first SRAM there (``doc/images/layout_b.png``), although the
global route's last iteration had only 52 of its overflow in that square;
that knot, not the pass count, limits revision B, and it is the next place
to work, from placement, with the route judged after drt1.

A scratch reading of the global-route guides (``5_1_grt.odb`` of each
revision; guides lying more than 5 um inside line buffer 0's first SRAM,
x 45.08 to 728.18 um, y 991.86 to 1,408.40 um) finds 43 nets with 323 guide
boxes over that SRAM in revision B (202 on met1, 95 on met2, 18 on met3, 8
on met4) against 19 nets and 138 boxes in the base: in revision B more of
the AXI read-data input nets (``axi_rdata[20]``, ``[22]``, ``[44]`` and
the port buffers' nets), line buffer 0's write and read nets and plane 0's
decoder and pixel buffer nets are guided across the SRAM, which blocks met1
to met3 there, and the detailed router's detours and shorts around them
form the knot at the channel's mouth. This was read, not tried.
