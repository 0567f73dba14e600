Run 065: the north input ports' cells at the AXI channel's mouth (trial at global route, not kept)
==================================================================================================

Revision B's last router violations in run 060 lay on AXI input nets whose
port buffers (``input364``, ``input392``) or hold cells (``hold6808``)
legalization had put in the north driver rows beside the AXI channel, from
where their nets to the fetch arbiter at the channel's mouth crossed the
first north macro's corner (``runs/060_met2_derate_signoff.rst``). Run 062
had moved every cell of the north pins to the mouth, output buffers too,
and raised the overflow from 652 to 732, because about 110 cells more at the
mouth pushed the band's cells apart there.

Change
------

``flow/scripts/port_cells.tcl``, sourced by the placement hooks, wraps
``detailed_placement``: before each legalization, every buffer or delay
cell on a north input pin's net, or on a single-load chain of them behind
it, that lies above the band is moved to the band's top edge under the
channel, spread across the channel's width. Output buffers are left where
the placer puts them. The trial ran revision B's placement, tree and global
route stages at the flow's four threads from run 060's global placement
(commit 51ea567 with the change), in a build folder of its own.

The wrapper moved 60 cells at detailed placement, 38 and 79 in the tree
stage, 30 in the shift-hold step and 29 and 29 in the repair after global
routing, each time cells that the repair had just added at the pins.

Figures (revision B)
--------------------

====================================== ================= =================
Figure                                 Run 060           Trial
====================================== ================= =================
band density after the tree           73.9%             74.0%
first global route, total overflow     652               551
met1 / met2 / met3 / met4 / met5       163 / 136 / 175   161 / 117 / 168
                                       / 160 / 18        / 91 / 14
global wire length                     3,767,641 um      3,744,595 um
report overflow, north edge channel    72                under 26
report overflow, band west of the      158               207
CLUTs
report overflow over CLUT 0            101               76
slew / capacitance violations at the   392 / 9           383 / 8
repair after global routing
setup WNS after that repair            -0.700 ns         -0.139 ns
(global-route parasitics)              (scan_out[7])     (scan_out[7])
hold endpoints found                   65                48
diodes / jumpers, five rounds          6,504 / 1,209     6,365 / 1,309
antenna nets left                      28                55
stage time (global route)              14 min 53 s       15 min 33 s
====================================== ================= =================

In revision B the overflow fell by 15%, the north edge channel's by two
thirds, and the setup estimate after the repair improved, but the band west
of the CLUTs took 49 more report entries near the mouth and twice as many
nets were left unrepaired for antenna after global routing.

The change was committed (77e5a9e) and the base's stages to global routing
were then run with it at eight threads on top of run 063's change. The
base's first global route rose from 580 (run 064) to 687 overflow: the
north edge channel's 96 report entries went, but the band west of the
CLUTs went from 166 to 337 (horizontal 129 to 262), at the mouth, where the
59 to 80 cells moved at each legalization crowd a strip as wide as the
channel (about 50 um). Summed over both revisions the change gains nothing,
and it makes the base worse, so it was reverted (850b9c1) and the base's
stages were built again without it, which gave run 064's placement and
tree bit for bit, so its global route stayed up to date. A form that spreads the cells along a
wider stretch of the band's top edge on both sides of the mouth was not
tried.
