Design review
=============

The first architecture was read against the requirements before any design
work, in one round, from three sides: ordinary operation, limits with errors
and mode changes, and the budgets. Each row below is a failing case
that the review showed, with its severity, the fix that the specification now
carries, and the test or run that covers it. A second reading of the plan
added the cases R2-1 to R2-4. The revision of the utilization definition,
the clock gating rule, the floorplan and the clock trunk after the first
layout was read against the requirements in the same way, for faults against
the budgets, and added DR-13 to DR-17.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A list that ends inside a burst leaves foreign words in the list
       buffer, and the next frame runs them first. A plane disabled at that
       frame keeps them behind its stopped clock.
     - high
     - List fetching stops at END. At each frame event and before a plane's
       clock stops, its beats in flight are discarded and its buffers
       cleared. The clock stops only with nothing outstanding.
     - Bench run ``restart`` (garbage words after END, plane 1 off for one
       frame and on again, frames compared with the model).
   * - DR-2
     - A large CLUT load cuts the list off for about ten slots, and resuming
       at the same address shifts every later line.
     - high
     - WAIT carries its display line. A list processor that is behind skips
       the passed lines' pixel fetch and applies their state until it
       catches up.
     - Bench run ``cutoff`` (lines after the catch-up compared with the
       model).
   * - DR-3
     - ``rst_pix_n`` alone at active pixel 600 leaves stale pixels at the
       FIFO head, and every later line is shifted.
     - high
     - A FIFO flush makes the mixer abandon its line. The output side starts
       a line only on a line-start entry and searches for a frame start after
       any fault, so lines never shift.
     - Bench runs ``reset_pix`` and ``crossings`` (every line from the next
       frame compared).
   * - DR-4
     - Line s+1's CLUT, alpha or format change shows on line s, because the
       mixer runs ahead of the pixel output.
     - high
     - Per-line state is taken by the mixer at the line event. CLUT writes go
       through a queue and take effect between the mixer's lines.
     - Bench run ``ramp`` (per-line palette and alpha ramps on both planes).
   * - DR-5
     - Line 0 of every frame is never prepared.
     - high
     - The frame event starts the slot before line 0, and line events run
       through vertical blanking.
     - Every multi-frame bench run compares lines 0 and 1 of each frame.
   * - DR-6
     - 110 north pins at two-track spacing do not fit a 60 um channel.
     - high
     - A 90 um channel with pins at one-track pitch on met2 and met4. Fixed
       AXI fields are not ports.
     - Floorplan check in CI on both revisions; global-route overflow of
       revision B at the channel.
   * - DR-7
     - The AXI channel opened onto the CLUT block, about twice the strip's
       track capacity.
     - high
     - The channel lies between the first and second north macro and opens
       onto the fetch arbiter, west of the CLUTs.
     - Global route of placed revision B, overflow at the channel mouth and
       above the CLUTs.
   * - DR-8
     - 0.374 mm2 of cells fill the middle band to about 75% after scan, tree
       and repair.
     - high
     - Area budgeted by region: read registers in the edge channels, soft
       blockages at the gap mouths, return buffers sized from latency, and
       revision B placed first.
     - Per-region cell area and placement density report of both
       revisions, with the global-route overflow.
   * - DR-9
     - ``rst_core_n`` alone reset the timing registers mid-line and produced
       one wrong line length.
     - medium
     - The timing registers and RUN live in the pixel domain and only
       ``rst_pix_n`` resets them.
     - Bench run ``reset_core`` (TG_HTOTAL 1980, core reset at count 1700,
       hsync period and data-enable count checked at the pins).
   * - DR-10
     - An APB access in the first cycle after ``rst_apb_n`` is lost or hangs.
     - medium
     - ``apb_pready`` is low during reset, and the bridge starts an access on
       PSEL in either phase.
     - Bench run ``reset_apb`` (accesses 1, 2 and 3 cycles after release,
       read back, PREADY watchdog).
   * - DR-11
     - A stock tree misses the 3.5 ns insertion cap from the north edge to
       the farthest capture registers.
     - medium
     - A drawn trunk on upper metal, plane gates at its first branch and no
       other gate before capture registers or SRAM clock pins.
     - The project's insertion and skew script on placed and routed
       revision B, and sign-off's port-register skew.
   * - DR-12
     - The flow's and sign-off's utilization figures count the macros, and
       neither matches the owner's 42% to 47% step.
     - medium
     - The core size is set explicitly. The specification defines
       utilization as cell area over core area less macro area.
     - Floorplan check in CI, which prints both figures for both revisions.
   * - DR-13
     - With 25 um edge channels, revision B's band less the CLUTs is about
       0.79 mm2. The 0.464 mm2 of scan-replaced cells and the first layout's
       0.086 mm2 of tree, repair and taps fill it to 70%, so a 62% cap leaves
       B almost nothing for the tree.
     - high
     - Edge channels at their wire budget, an area budget of about 0.06 mm2
       for tree, repair and taps, a density cap of about 62% in the base and
       66% in B on a 100 um grid, B's cap accepted only after a global route
       of placed B without overflow.
     - ``make density`` (scripts/cell_density.tcl) after the tree and repair,
       and the global-route overflow of both revisions after the tree
       (flow/scripts/route_estimate.tcl).
   * - DR-14
     - Unrotated CLUTs read toward the band's edge, so facing the mixer needs
       a rotation that leaves a 62 um strip; side by side they cover the read
       edges of about 1.4 line-buffer macros.
     - medium
     - CLUTs unrotated on the band's south edge, read ports toward the strip
       above them, and a channel under them for the covered macros' read pins,
       capture registers and the CLUTs' write pins, sized from its budget.
     - The channel's wire budget in the specification, the floorplan check,
       and global-route overflow in the channel and the strip.
   * - DR-15
     - In revision B a macro row has about 109 um of free width, which the
       AXI channel, the write-bus riser, the row gap and the row ends nearly
       use up.
     - medium
     - Column widths derived together from their budgets and checked against
       B's free width before the macro positions are fixed; the ring stays in
       the die margin.
     - The floorplan check (columns at their budgeted widths, every AXI pin
       in its window) and global-route overflow in the columns.
   * - DR-16
     - A bank behind an inferred gate on a plane-gated clock sits one gate
       deeper than the farthest planned sink, over the 3.5 ns cap.
     - medium
     - No sink behind two gates: such banks move to the ungated clock with
       write enables held low while their plane is off; an inferred gate
       hangs one leaf level higher, in place of a leaf level.
     - Synthesis counts of gates in series, the bench with its new
       assertions, mutants and coverage, and the clock check at every corner
       and mode with the latest sinks listed.
   * - DR-17
     - Leaves sized for 150 ps at the typical corner read 240 to 300 ps at
       the slow corner, where an SDC clock-path limit binds.
     - medium
     - An SDC clock-path limit of 0.24 ns at every corner, leaves sized for
       it at the slow corner, and a leaf buffer of its own for each SRAM clock
       pin.
     - ``make clock-slew`` (scripts/clock_slew.tcl) at every clock-tree pin,
       corner and mode on the final layout, and sign-off's clock-pin slew.
   * - R2-1
     - A list cut off with words in flight lost commands 17 to 25 when the
       beats were discarded and fetching resumed "at the same address".
     - high
     - List beats are discarded only at a frame event or before the plane's
       clock stops. After a cut-off every fetched command is kept and
       fetching continues at the next unfetched address.
     - Bench run ``cutoff``.
   * - R2-2
     - CLUT writes held until the mixer's last read either block the line's
       own pixel fetch or need 256 held entries per plane.
     - high
     - A 16-entry write queue per plane lets the list processor run on. The
       specification limits a load during an active line to 16 entries.
     - Bench run ``ramp`` (16 entries per line on both planes).
   * - R2-3
     - The return buffers were sized from a fabric latency that nothing
       states.
     - medium
     - The specification states the fabric's latency bound (96 core cycles)
       and sizes the buffers from it. The owner's confirmation of the bound
       is still open.
     - Bench run ``workload`` at 96 cycles of latency and the 400-beat grant.
   * - R2-4
     - After ``rst_pix_n`` alone, the first active line of the new timing
       shows a stale line's pixels.
     - high
     - Events carry the display line from the pixel domain, and the output
       side searches for a frame-start entry after any reset or restart,
       discarding everything else.
     - Bench runs ``reset_pix`` and ``crossings``.

Results
-------

The covering runs have been run as follows. Figures name the run that made
them (the runs records in ``runs/``).

======== =====================================================================
Id       Result
======== =====================================================================
DR-1..5  ``restart``, ``cutoff``, ``reset_pix`` and ``ramp`` pass, with no
         lost pixel, in ``signoff --only bench``.
DR-6     All 110 north pins lie inside the AXI window in both revisions
         (floorplan check in CI). On the second floorplan global route
         leaves 155 overflow in the AXI channel of revision B and 4 at its
         mouth (run 030's estimate). The floorplan check also fails a met4
         signal pin within 0.3 um of a met4 strap: run 042's databases had
         four AXI pins beside a VDD strap, which the pin script did not
         measure, and run 046's fourteen, ``clk_core`` among them, beside
         the straps that the grid adds for the clock hole; from commit
         ac025df there are none (run 048, both revisions).
DR-7     Open. Global route of the base with the tree (run 027) ends with
         100,565 overflow in all. Of the 20,000 markers that its report
         holds, those above the CLUTs carry 957 overflow, those below them
         920 and those at the AXI channel's mouth 1. Most of the overflow lies
         over the macros, where only met5 is free. The second floorplan moved
         the channel between the first and second macro and ends global route
         with 22,291 overflow in the base (run 031) and 17,510 with run 033's
         clock tree, most of it on tiles over the macros, where band nets
         detour. Run 035 ends with 17,112 (base) and 20,508 (revision B);
         on run 034's base 89% of the overflow lay on tiles over the macros,
         from about 270 nets, most of them between the west band and the
         strip above the CLUTs. 554 (base) and 576 (revision B) nets cross the
         CLUT column's west edge, against about 680 tracks in the strip and
         the CLUT channel (run 035). Run 037 keeps the tree's groups and the
         scan order's bins on one side of that edge and derates met1 over the
         rows only: 510 and 504 nets cross it (``make door-cut``), and global
         route ends with 13,374 (base) and 15,490 (revision B). Run 038's ECO
         round, which routes the repaired block again, ends global route with
         14,947 and 18,665 and is opt-in. Run 039 rebuilt both revisions
         from a clean checkout with the same figures. Run 040 kept the strip
         above CLUT 0 free during global placement: 460 and 444 nets cross
         the edge, but the denser west band ends global route with 16,029
         (base) and 24,538 (revision B) overflow, so it was not kept.
         Run 041 mapped the netlist with ABC's other script, 35% fewer
         cells, but the outline shrank with it at the same utilization and
         global route ended with 24,275 and 46,137, so it was not kept.
         Run 042 stops the router at its tenth extra iteration, whose final
         overflow was the lowest measured: 8,887 (base) and 8,653
         (revision B), with 181 and 184 signal nets whose guides cross a
         macro. The north row's read edges on the routing grid (runs 043
         and 044) and a power grid with fewer, wider straps (runs 044 to
         048) took global route to 5,541 and 5,656 (run 048), with 131
         and 141 nets whose guides cross a macro; twenty extra iterations in
         place of ten gave 29,207 on run 047's revision B. The east column
         at 110 um in place of 210 um took global route to 1,507 (base) and
         1,212 (revision B), with 72 and 54 nets whose guides cross a macro
         (runs 049 and 050); buffers at the channel feet for the nets
         between the band and the edge channels raised it (run 049, not
         kept); the north row placed by its top edge again took the north
         edge channel's vertical overflow from 206 to 26 (base) and from
         211 to 31 (revision B) (run 049), and run 052 built it: 1,555
         (base) and 961 (revision B). Runs 027 to 052 stopped detailed
         routing after three passes; without that limit the router's own
         count on run 050's revision B fell from 21,828 to 546 in seventeen
         passes (run 051). Run 053 let it run twenty passes on run 052's
         global route: sign-off's router violations 808 (base) and 675
         (revision B) in place of 14,134 and 14,131, DRC 233 and 228, LVS
         shorts 12 each, on the 62 and 46 nets that the router's last report
         names, most of them with guides across a macro. The ECO round
         (run 056) routed its 3,820 (base) and 3,799 (revision B) touched
         nets again with the other wires kept; after twenty passes sign-off
         found 1,163 and 871 router violations and, in revision B, one open
         net; 667 of revision B's 917 last router entries lie against an
         SRAM. Run 057, with the repair after global routing in the flow,
         gives run 053's first global route again (1,555 and 961) and
         leaves 1,462 (base) and 705 (revision B) router violations after
         twenty passes, DRC 500 and 246, and LVS shorts 5 and 7. The
         router's last report holds 1,489 entries on 56 nets (base) and 725
         on 43 nets (revision B), 1,198 and 537 of them against an SRAM,
         most of them on nets that the global route ran across the north
         row.
         Run 060, with met2 derated over the rows only, takes
         revision B's first global route to 652 overflow and its
         sign-off to 73 router violations, 7 DRC violations and 3 LVS
         shorts on 13 nets at the first north macro and CLUT 0's
         north edge; the base's route was stopped after fifteen
         passes at 1,279. Keeping the base's band east of revision
         B's edge free during global placement takes the base's first
         global route from 1,103 to 580 (run 063), and its twenty-pass
         route to 133 of the router's own violations; sign-off finds
         127 router violations, 18 DRC violations and 9 LVS shorts at the
         AXI channel's mouth and across the first north macro (run 066).
         On the RTL with every repair (run 072) the first global route
         ends with 2,171 (base) and 2,739 (revision B) overflow; sign-off
         finds 943 router violations, 320 DRC and 24 LVS shorts in the
         base after twenty passes, and 6,791, 1,538 and 58 in revision B,
         whose route was taken to sign-off after fifteen passes with
         7,120 of the router's own violations at the AXI channel's mouth.
DR-8     Open. After the clock tree and repair the band west of the CLUTs
         holds 71.1% in the base and 81.7% in revision B (run 027), against
         about 68% that routes on sky130hd. On the second floorplan the
         band holds 67.1% and 70.9% on average (run 030, see DR-13), 72.1%
         and 75.7% with run 033's tree, and the routes of runs 031 and 033
         carry the overflow left by global route.
DR-9     ``reset_core`` passes, with the timing checked at the pins.
DR-10    ``reset_apb`` passes, with accesses 1, 2 and 3 cycles after release.
DR-11    Open. The stock tree with root buffers at the clock pins gives
         11.50 ns of insertion and 4.78 ns of skew at ss_100C_1v60 on the
         final base with sign-off's extraction (11.14 and 5.41 ns on
         revision B), and sign-off's port-register skew is 1.90 ns
         (run 027). The drawn trunk gave 6.39 and 4.48 ns (run 006), against
         3.5 and 0.6 ns. A register behind a plane gate
         and a word gate sits under three trees of 0.4 to 0.8 ns a level.
         On the second floorplan the drawn trunk with plane-gate clones and
         three leaf levels gives 5.17 and 2.35 ns on placed revision B, and
         12.28 and 8.70 ns with extraction on run 031's unfinished base
         route; sign-off's port-register skew is 1.59 ns (run 031). Run 033's
         four geometric leaf levels with a gate clone per register group give
         3.81 and 0.80 ns on placed revision B, and 6.08 and 2.10 ns (base)
         and 4.75 and 0.95 ns (revision B) with extraction on run 033's
         unfinished routes; the core clock's port registers pass sign-off,
         and revision B's clk_pix port registers spread by 1.18 ns. Run 034
         sized the leaf buffers for their load and brought clk_apb and
         clk_pix to the core clock's mean arrival: 3.94 and 0.84 ns placed
         and 6.43 and 2.54 ns with extraction on the base, whose shift-mode
         hold misses fell from 239 to 10 endpoints. Run 035 (both revisions
         on that tree): 3.94 and 0.84 ns (base) and 3.86 and 1.00 ns
         (revision B) placed, 6.17 and 2.37 ns and 5.39 and 1.36 ns with
         extraction; removal in shift passes after the tree stage's repair
         under the shift constraints, and clk_pix's port registers spread by
         0.52 ns (base) and 1.06 ns (revision B). Run 037 (groups cut at the
         CLUT column's west edge): 3.95 and 0.95 ns (base) and 3.88 and
         1.01 ns (revision B) placed, 5.93 and 2.23 ns and 5.33 and 1.75 ns
         with extraction. Run 042 (same tree, global route stopped at its
         tenth iteration): 5.38 and 1.45 ns and 5.47 and 1.47 ns with
         extraction. Run 048 (same tree on the thinner power grid): 3.84 and
         0.82 ns (base) and 3.88 and 0.89 ns (revision B) placed, 5.53 and
         1.53 ns and 5.54 and 1.59 ns with extraction. Run 052 (same tree,
         east column at 110 um, north row by its top edge): 3.89 and 0.95 ns
         and 3.90 and 0.99 ns placed, 5.60 and 1.63 ns and 4.61 and 1.16 ns
         with extraction. Run 053 (same tree, twenty detailed-route passes,
         99% fewer shorts): extracted figures within 10 ps of run 052's, so
         the gap to the placed figures lies between the placement's
         parasitic estimate and the extraction of the routed wires, not in
         the unfinished route's shorts. Run 057 (run 053's trees, with the
         repair after global routing): 5.37 and 1.59 ns (base) and 4.82 and
         1.31 ns (revision B) with extraction. Sign-off's port-register skew
         at ss_100C_1v60 is 0.58 ns (base) and 0.65 ns (revision B) on the
         core clock, with 1 and 2 of its 126 port registers over 0.5 ns,
         and 1.16 and 1.17 ns on clk_pix.
         Run 060 (revision B, the same tree): 4.59 and 1.15 ns with
         extraction, port registers 0.69 ns on the core clock and
         0.85 ns on clk_pix.
         Run 072 (RTL with every repair, new placement and tree): 5.26 and
         1.48 ns (base) and 5.13 and 1.29 ns (revision B) with extraction,
         port registers 0.56 and 0.59 ns on the core clock and 1.95 and
         1.10 ns on clk_pix.
DR-12    The floorplan check prints both definitions: 41.86% (base) and
         46.97% (revision B) by the specification's, counted on the
         scan-replaced netlist, and sign-off's utilisation_pct (82.7% on run
         031's base), on run 030's global placement.
DR-13    Open. After the tree and repair the band holds 67.1% (base) and
         70.9% (revision B) of its free area in cells on average (run 030),
         over the caps of 62% and 66%; the CLUT channel and the macro halos
         are not placement area, so the band's free area is 0.72 to
         0.77 mm2, not the 0.79 to 0.83 mm2 of the finding. Global route of
         placed B ends with overflow (23,351, run 031; 18,662, run 033;
         961, run 057), so B's cap is not accepted. Run 033's tree, with 649
         gate clones and their buffers, brings the band to 72.1% and 75.7%;
         71.1% and 75.1%
         in run 035, 71.2% and 74.9% in run 037 and run 042, 70.7% and 75.3%
         in run 048, 70.1% and 74.4% in run 050, 70.1% and 73.9% in runs
         052, 053 and 057. On run 057's final layouts, after the repair at
         global routing, the band holds 72.3% and 76.3%.
         Revision B's final layout of run 060 holds 76.1%, and the
         base's placement of run 063, with its band east of revision
         B's edge kept free during global placement, 69.8% after the
         tree and 71.8% on its final layout (run 066).
         Run 072 (RTL with every repair): 71.4% (base) and 75.8%
         (revision B) after the tree, 73.5% and 78.5% on the final
         layouts.
DR-14    Open. The CLUTs stand unrotated on the band's south edge with a
         45.56 um channel under them and a strip above them (87.16 um once
         the edge channels carry driver rows). Global route leaves overflow
         in the strip (782 in revision B, run 030's estimate) and the
         channel (173), and about 100 nets of the band detour over the
         CLUTs (run 031). The strip and the channel are the only ways across
         the CLUT column's west edge, which 554 nets cross in the base and
         576 in revision B, against about 680 tracks (run 035; 510 and 504
         in run 037), so the strip is the cut that binds; with the finding's strip of 115 um the two
         would give about 780 tracks, 71% and 74% used before the cells' own
         wiring, over the budgets' 70%. With the east column at 110 um the
         CLUTs stand 100 um further east, plane 0's pixel buffer stays west
         of them in revision B, and 497 (base) and 420 (revision B) nets
         cross the edge after the tree (run 050).
DR-15    The columns are derived together: riser 30.36 um, AXI channel
         57.96 um, row gap 9.20 um and at least 6.44 um at the row's east
         end, against B's free width of 104.88 um to 106.26 um; the floorplan
         check passes on both revisions (run 030). Global route leaves 155
         overflow in the AXI channel and 28 in the row gap (run 030's
         estimate for B), so the cover is not met.
DR-16    Synthesis has no inferred gate fed by a plane gate (142 before), and
         the bench with twelve new assertions, mutants and coverage pass
         (run 028). The clock check's latest sinks were then banks behind one
         inferred gate, at 5.17 ns on placed revision B (run 031). Run 033
         clones each gate for each group of its registers and hangs the gates
         in place of the second leaf level: 3.81 ns on placed revision B and
         4.75 ns with extraction, against 3.5 ns.
DR-17    Both SDCs hold clock paths to 0.24 ns, every SRAM clock pin has a
         leaf of its own, and scripts/clock_slew.tcl reads every clock-tree
         pin. On run 031's unfinished route sign-off's clock-pin slew at
         typical reaches 3.55 ns (base), so the cover is not met. On run 033's
         routes it reaches 1.44 ns (base) and 2.11 ns (revision B), with 1,805
         and 1,606 of about 10,860 clock pins over 150 ps, and the project's
         check finds 2,291 (base) and 2,216 (revision B) clock-tree pins over
         0.24 ns at the slow corner, against 6,543 and 6,707 in run 031. Run
         035: 1.73 ns (base) and 1.89 ns (revision B) at typical, 1,849 and
         1,689 pins over 150 ps; 2,367 and 2,353 clock-tree pins over 0.24 ns
         at the slow corner. Run 037: 1.92 ns and 2.11 ns at typical, 1,868
         and 1,752 pins over 150 ps; 2,518 and 2,444 clock-tree pins over
         0.24 ns at the slow corner. Run 042: 1.61 ns and 2.23 ns at
         typical, 1,888 and 1,611 pins over 150 ps; 2,423 and 2,248
         clock-tree pins over 0.24 ns at the slow corner. Run 048: 1.84 ns
         and 2.33 ns at typical, 2,405 and 1,805 pins over 150 ps; 2,793 and
         2,495 clock-tree pins over 0.24 ns at the slow corner. Run 057
         reaches 2.26 ns (base) and 2.05 ns (revision B) at typical, with
         1,383 and 1,517 pins over 150 ps, and the project's check finds
         1,719 and 1,996 clock-tree pins over 0.24 ns at the slow corner.
         No SRAM clock pin is among them (worst 0.169 ns and 0.161 ns, an
         estimate, since the SRAMs have typical views only).
         Run 060 (revision B): 1.26 ns at typical with 1,458 pins
         over 150 ps, and 1,960 clock-tree pins over 0.24 ns at the
         slow corner, worst 1.97 ns. Run 066 (base): 1.88 ns at typical
         with 1,660 pins over 150 ps, and 2,075 clock-tree pins over
         0.24 ns at the slow corner, worst 2.72 ns, at the ends of the
         tree builder's ``clk_pix`` leaves.
         Run 072: 2.16 ns (base) and 2.11 ns (revision B) at typical with
         1,805 and 2,211 pins over 150 ps, and 2,258 and 2,509 clock-tree
         pins over 0.24 ns at the slow corner, worst 3.17 and 3.12 ns.
R2-1..4  ``cutoff``, ``ramp``, ``workload`` and ``reset_pix`` pass.
======== =====================================================================
