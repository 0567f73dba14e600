Run 044: the north read edges in the flow, and the power grid's strap pitch (trials)
====================================================================================

Two things were done in this run. First, run 043's change went into the flow
(commit ac485dd) and ``make signoff ROUTE_WITH_OVERFLOW=1`` started on the
project's build folder; it was stopped by hand once both revisions had
reported global routing, because the trials below had found a larger gain.
Second, the power grid's strap pitch was tried on run 042's placement of
revision B. A first grid went into the flow with the pin fix below (commit
e5bb14b, run 045, stopped after global routing), and the grid of the last row
of the table (commit 68b658c), which run 046 builds.

North read edges in the flow
----------------------------

flow/scripts/floorplan_plan.tcl now places the north row by its read
(bottom) edge, 6.1 um above a multiple of 6.9 um, as run 043 tried, and the
floorplan check tests each macro's read edge (top edge for R0, bottom edge
for MX) in place of every top edge. On run 042's placed database the new
check fails on all three north macros (read edges 5.16 um above a multiple
of 6.9 um), and its bad case (tests/cases/floorplan_bad.tcl) now also lifts a
north macro by 1 um, which the check reports (``read (bottom) edge
1000.70 um, 0.20 um above a multiple of 6.9 um``), and turns a south macro to
MX (the case turned it to R0 before, which it already was).

Global routing of the flow at ac485dd gave exactly run 043's figures: 8,117
(base, eight threads) and 7,976 (revision B, four threads) overflow after
the tree. The run was stopped there.

Power grid: what the straps take
--------------------------------

The grid had a VSS and a VDD strap every 27.14 um on met4 and every 27.2 um
on met5, so a strap of one net or the other every 13.6 um on both layers,
each 1.6 um wide, with a met1-to-met4 via stack wherever a met4 strap crosses
a rail (10,335 stacks in revision B). Run 042's sign-off measured 1.33%
(base) and 1.58% (revision B) static drop against the specification's 3%, so
half the limit was unused while the band lacks tracks.

Method: on run 042's database of revision B after the tree (4_cts.odb), every
supply wire was removed, the project's grid script was run again with other
pitches or widths, and the flow's own hook (route layers), pin access and
global route with ten extra iterations and overflow allowed followed, at four
threads. The rebuilt grid with the committed pitches is the baseline: it did
not give run 042's route exactly (its met4 and met5 capacity came out 1.7%
and 5.2% higher than in the flow's database, and its overflow 9,037 against
8,653), so each trial is compared with that rebuilt baseline, not with run
042. The trial script::

   read_db $::env(ODB)
   source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
   set block [ord::get_db_block]
   foreach name {VDD VSS} {
       foreach sw [[$block findNet $name] getSWires] { odb::dbSWire_destroy $sw }
   }
   source $::env(PDN_SCRIPT)
   pdngen
   set ::env(ROUTE_WITH_OVERFLOW) 1
   source flow/scripts/global_route_hooks.tcl
   pin_access
   global_route -congestion_report_file $::env(OUT)/congestion.rpt -congestion_iterations 10 -verbose -allow_congestion

The drop was estimated on each trial database with OpenROAD's
``analyze_power_grid`` on ``VDD``: tt_025C_1v80 Liberty, placement
parasitics, an activity of 0.1 on every net, 6 mW on each SRAM (the
specification's figure) and the supply pins' top layer (the ring's met5) as
the sources. Its absolute values are about a third of sign-off's, which uses
the workload's activity, so only the ratio to the baseline is used. It is
the project's estimate for choosing a trial, not sign-off's ``ir`` check,
which judges the final layout.

============================================ ======== ======== ======== ======== ======== ======== ======== ==========
Grid (met4 pitch / met5 pitch and width)     met1     met2     met3     met4     met5     overflow VDD drop drop ratio
============================================ ======== ======== ======== ======== ======== ======== ======== ==========
27.14 / 27.2 at 1.6 um (rebuilt baseline)    2,577    2,136    2,000    2,111    213      9,037    10.2 mV  1.00
27.14 / 54.4 at 1.6 um                       2,458    1,766    1,588    2,043    153      8,008    (a)
54.28 / 27.2 at 1.6 um                       2,369    1,603    1,496    1,961    144      7,573    11.3 mV  1.11
54.28 / 54.4 at 1.6 um                       2,081    1,363    1,213    1,718    144      6,519    17.9 mV  1.75
54.28 at 3.2 um / 54.4 at 3.2 um             1,964    1,775    1,616    1,793    123      7,271    10.6 mV  1.04
54.28 at 1.6 um / 54.4 at 3.2 um (run 045)   1,793    1,357    1,417    1,725    186      6,478    11.4 mV  1.12
108.56 at 3.2 um / 54.4 at 3.2 um (run 046)  1,986    1,246    1,310    1,330    111      5,983    11.5 mV  1.13
============================================ ======== ======== ======== ======== ======== ======== ======== ==========

A last trial with met5 also in half as many straps again (6.4 um at
108.8 um, met4 as in the last row) ended with 5,949, 0.6% under the last
row, so met5 was left at 3.2 um and 54.4 um; its drop was not estimated.

(a) Estimated only without the SRAMs' 6 mW (default activity alone): 9.31 mV
for the baseline and 14.4 mV with met5 at twice the pitch, a ratio of 1.55.

Global wire length moved by less than 0.4% in every trial. Taking half the
met4 straps freed met2 and met3 as well as met4 (the via stacks go with
them); taking half the met5 straps at the same width freed met5, the only
layer over the macros, but cost most in drop, since sign-off and the estimate
feed the grid from the ring's met5; the same met5 metal in half as many
straps of twice the width freed most of those tracks at almost no cost in
drop. The grid of run 045, met4 at 54.28 um with 1.6 um straps and met5 at
54.4 um with 3.2 um straps, cut the overflow by 28% (9,037 to 6,478) for an
estimated 12% more drop. The same met4 metal in half as many straps again
(3.2 um at 108.56 um) took it to 5,983 (34% under the baseline) for an
estimated 13% more drop, which would put run 042's 1.33% and 1.58% at about
1.5% and 1.8%; that grid is in the flow from commit 68b658c. The trials did
not check the grid's connectivity: with the two nets' met5 straps 27.2 um
apart the clock hole's VSS rails float (run 047), and from commit 67dece4 the
met5 straps stand in VSS/VDD pairs with one pair in the north edge channel.
Sign-off's ``ir`` check on run 048's layouts gives the figure that counts.

Where the remaining overflow lies, by the floorplan's regions (horizontal +
vertical), rebuilt baseline against run 045's grid: over the CLUTs 3,232 to
2,444, over the north row 2,334 to 1,534, the strip above the CLUTs 1,250 to
996, the band west of the CLUTs 798 to 450, over the south row 278 to 135.
The pattern stands: the strip above the CLUTs and the cut at the CLUT
column's west edge are full, and the router still sends nets over the
macros.

A pin on a strap
----------------

flow/scripts/pins.tcl skipped a met4 pin slot under a met4 strap, but
measured the distance to the VSS straps only (at the offset, every pitch),
not to the VDD straps half a pitch further. On run 042's databases four AXI
pins on met4 sat within 0.3 um of a VDD strap at the north edge
(``axi_araddr[23]``, ``[26]`` and ``[29]`` over the strap at 746.70 to
748.30 um, and ``axi_rvalid`` beside the one at 773.84 to 775.44 um), where
the strap runs on into the ring and takes the track that reaches the pin. The
script now measures to the straps of both nets, every half pitch, and the
floorplan check fails a met4 signal pin within 0.3 um of a met4 strap; on run
042's database of revision B it reports those four pins.

Tool lines
----------

Global routing at ac485dd, base then revision B::

   Total           820765        445810           54.32%            17 / 13 / 8117
   Total           720577        428276           59.44%            16 / 14 / 7976

Rebuilt baseline and chosen grid on run 042's revision B::

   Total           725850        430545           59.32%            16 / 17 / 9037
   Total           756033        432543           57.21%            14 / 15 / 6478
