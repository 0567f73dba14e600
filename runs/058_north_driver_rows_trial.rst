Run 058: driver rows only over the SRAMs' write pins (trial, not kept)
======================================================================

Global route of run 057's revision B after the tree (commit 8e02066) ends
with 961 overflow, and its congestion report puts about 700 of the report's
1,192 overflowing-tile entries over the macros. Over the north row's first
macro (``u_line_buffer0/u_ram0``) the report has 291 entries, 224 of them
vertical, and five nets take about 250 of them, each running straight up
over the whole macro (60 tiles of 6.9 um): ``net5291``, ``net5294`` and
``net5295`` join three output port buffers of the AXI channel, which
legalization had put in the north driver rows at x 626 to 630 um (100 um
west of the channel, above the macro), to their drivers in the band, and one
bit of ``u_line_buffer0/ram_write_address`` runs the same way. No layer
crosses a macro vertically (the SRAMs block met1 to met4, and met5 runs
horizontally), so each such net costs one overflow per tile.

In the same database 857 instances sit in the north driver rows (two rows
above the north macros, over their whole width but for 30 um each side of
the AXI channel), and 316 of them have a net with a pin in the band: SRAM
write drivers, AXI port buffers, repair buffers and decoder 0's write-data
gates. The idea of this trial: if the driver rows stand only over each
macro's write-edge pins (din0, wmask0 and addr0[0:1], 80 to 297 um from the
macro's west edge at R0 and MX), the port buffers and the logic that has no
write pin to drive stay in the band, and fewer nets climb to the edge
channel.

Change (worktree only, not committed)
-------------------------------------

``flow/scripts/floorplan_plan.tcl`` kept the driver rows of both edge
channels only from 65 to 312 um east of each macro column's west edge (the
write pins with 15 um on each side) and made the rest of both driver-row
bands routing only, under the same hard placement blockage as the other
channels; the placement blockage that keeps the driver rows free during
global placement covered only the kept spans. Revision B, from the
floorplan to global route, at three threads, in a build folder of its own
beside run 057 (which had twelve of the fifteen cores); the base's
synthesis was copied from run 057.

Figures
-------

=========================================== ================ ================
Figure (revision B, first global route)     Run 057 (four    Trial (three
                                            threads)         threads)
=========================================== ================ ================
routing channels                            15               23
total overflow                              961              3,293
overflow met1 / met2 / met3 / met4 / met5   246 / 221 / 255  693 / 973 / 456
                                            / 198 / 41       / 1,094 / 77
wire length                                 3,735,791 um     3,855,154 um
instances in the north driver rows          857              432
of them with a net into the band            316              307
=========================================== ================ ================

The congestion report of the trial puts 3,052 of its 5,873 entries over the
north row's second macro (``u_line_buffer0/u_ram1``, 2,686 vertical), 576
over the south row's second macro and 541 over the first north macro: the
cells with a net into the band did not leave the edge channel but crowded
into the kept spans, 98 of them between x 900 and 1,100 um over the second
north macro, the nearest rows east of the AXI channel, and their nets cross
that macro.

What it means
-------------

Not kept. The cells in the driver rows with a net into the band are mostly
there for a pin in the edge channel (the write pins, and the AXI pins, whose
buffers legalize in the nearest rows because the AXI channel has none), so
taking rows away moves them further from the channel openings, not into the
band. The vertical crossings over the north macros come from the number of
nets that must climb from the band to the north edge channel (161 in run
057's revision B after the tree, most of them the AXI channel's port nets
behind their buffers, the rest line buffer 0's write address, data and
control and two read-address bits per macro, whose pins the SRAM has on its
write edge) against the riser, the AXI channel, the row
gap and the row end, about 106 um in all. The baseline at three threads was
not run: the trial was stopped after its first global route.
