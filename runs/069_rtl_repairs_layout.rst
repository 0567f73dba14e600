Run 069: both revisions laid out again after four RTL repairs
==============================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` from an empty build folder on a new
machine, base at eight threads, started at 23:23 at commit 6e6be82 and
carried on at commit ae78ca8 for revision B (see Placement below). The RTL
differs from run 066's in four repairs, made together so that the block is
laid out once. The flow, the constraints and the floorplan are run 066's,
apart from revision B's detailed placement and thread count.

RTL repairs
-----------

Each repair has a test of the project's own that fails on the RTL of
commit c769552 and passes on the repaired RTL.

============================== ================================================= ===========================================
Fault                          Test, RTL of c769552                              Test, repaired RTL
============================== ================================================= ===========================================
A line cut off by its pixel    ``make bench-widths``, ``cutoff_decode``: 13      pass at widths 2, 3 and 4; ``cutoff``
budget lost the last fetched   (width 4), 16 (width 3) and 9 (width 2) pixels    passes at width 3 too
pixels at DECODE_WIDTH 2 to 4  lost a frame (DYUV 196 of 200, RLE8 368 of 377
                               at width 4); ``cutoff`` at width 3: 14 lost
RLE8 of one-pixel runs decoded ``rle_rate``: 928 and 1,932 pixels lost with      pass at widths 2, 3 and 4
at two pixels a cycle          P0_LATE set (width 4, window 400 cycles), 529
                               and 1,064 (width 3, window 500)
A pixel reset late in a        ``reset_pix`` sweep of the fall over a timing-    209 accesses end with PSLVERR and 53
timing-register access let it  register write and read in 2 ns steps: 12 of 262  OKAY, each OKAY with the fall less than
end OKAY                       accesses end OKAY with falls 43 to 57 ns before   two clk_apb cycles before PREADY or
                               PREADY                                            after it
A reset of one domain cleared  ``make reset-domains``: 1,684 bits in 163         pass, 2,144 bits with a reset checked
registers in mid-cycle under   register cells take data from registers that
registers of another domain    another reset clears at once
============================== ================================================= ===========================================

Causes and repairs:

- The decoder produced only with ``DECODE_WIDTH`` units held, the next word
  or all of the line's words read. After a cut-off no further word comes,
  so the last units of the last word waited for ever. The fetch arbiter now
  flags a cut-off pixel requester with no burst outstanding and an empty
  return buffer (``pixel_drained``), and the decoder then decodes what it
  holds. The line still counts as late.
- The decoder's word register loaded only when empty, so it took a word
  every second cycle. It now also loads in the cycle in which its word is
  taken.
- The bridge learnt of ``rst_pix_n`` only through the core. It now samples
  it through its own ``clk_apb`` synchronizer and ends a timing-register
  access during which it sees the reset with PSLVERR.
- Every link reset, and the bridge's view of ``rst_core_n``, was cleared at
  once by the other domain's reset port. ``mdc_link_reset`` now clears a link
  at once only for its own domain's port and samples the other port through
  two flip-flops of its own clock. The handshake toggles cross through three
  flip-flops, so that a toggle cleared by its own side's reset arrives no
  earlier than the far side's link reset; the handshake data fields have no
  reset; the CLUT queue is held while the core pixel link is in reset. The
  check found six pairs of domains, four more than the two first seen
  (``rst_pix_n`` under 132 core register cells, ``rst_core_n`` under the
  timing registers and ``pix_data``, ``rst_apb_n`` under 7 core registers and
  the timing request, ``rst_core_n`` under the bridge's response,
  ``rst_pix_n`` under the core's APB acknowledge).

Weaknesses read from the repaired RTL and not mended (no second layout
could follow in this run):

- ``rst_core_n`` clears a CLUT's ``ram_write_enable`` at once, so a core
  reset can cut a CLUT SRAM write in mid-cycle, although the CLUTs are never
  reset. The reset-domain check does not judge SRAM macros.
- The output FIFO's Gray pointers still cross through two flip-flops. On a
  core reset the pixel side can see the write pointer return to 0 one cycle
  before its link reset and show one or two stale pixels; on a pixel reset
  the write side can see a wrong full level for a cycle. Nothing stays
  afterwards.
- An access whose PREADY rises within three ``clk_apb`` cycles after
  ``rst_core_n`` falls can now end OKAY, where the asynchronous view of the
  core reset had ended it with PSLVERR; the interface specification says so.
- At ``DECODE_WIDTH`` 1, the sign-off bench's width, ``pixel_drained`` has no
  effect and synthesis removes it, so only ``make bench-widths`` exercises it.
- The decoder's ``read_ready`` now depends on the unit count of the cycle,
  a longer path into the return buffer's read address, most at widths 3
  and 4 (not laid out).

The netlist grew from 46,105 to 46,281 synthesized cells. Sign-off's size
check, with the locked ``cells`` limit now at the planned 37,000, passes on
both revisions: "44074 cells (at most 55500), buffers and ties aside; 37000
planned" (``signoff run --only size`` on each revision's configuration).

Placement
---------

Revision B's detailed placement stopped at five threads and again at four::

   [WARNING DPL-0011] Padding check failed (1).
    u_mixer/u_plane1/_1520__156
   [ERROR DPL-0033] detailed placement checks failed.

``detailed_placement`` alone on ``3_4_place_resized.odb`` leaves no
violation; ``improve_placement`` then moves the tie cell ``_1520__156`` to
one site beside the tie cell ``_1519__155`` (x = 1,653.24 and 1,655.08 um,
y = 908.48 um), inside the one-site padding that each tie cell keeps, and
reports ``DPL-0201`` itself. Revision B's detailed placement now runs
without the improver (commit 29d60c8), which leaves its placement 3.0%
longer (HPWL 1,773,949 um after detailed placement against 1,722,473 um
with the improver). The thread count was not the cause, so
revision B went to six threads (commit ae78ca8), to bring its detailed route
nearer the base's length. The base placed with the improver as before
(HPWL 1,757,683 um).

Global route and repair
-----------------------

================================== ============================ ============================
Figure (run 066 / 060 in brackets) Base                         Revision B
================================== ============================ ============================
overflow of the first global route 1,799 (580)                  2,393 (652)
by layer, met1 / met2 / met3 /     526 / 476 / 552 / 192 / 53   732 / 794 / 544 / 269 / 54
met4 / met5
wire length                        3,830,673 um                 3,884,486 um
slew / capacitance at the repair   402 / 19                     376 / 24
setup WNS after repair_timing      -0.499 ns at ``scan_out[6]``  -0.224 ns at a recovery check
                                                                of the output FIFO's read
                                                                pointer synchronizer
antenna nets left after the five   62                           62
rounds
================================== ============================ ============================

The overflow tripled on a netlist 176 cells larger. The global router's
congestion reports (``congestion.rpt`` of each revision, read by a short
script outside the repository) show where: most of it lies in tiles with no
capacity at all, which a net can enter only across a blockage or a macro.

================================== ======================= =======================
Figure, first global route         Base                    Revision B
================================== ======================= =======================
congested tiles (overflow)         1,625 (1,879)           1,930 (2,265)
of them with capacity 0 (overflow) 1,118 (1,203)           1,413 (1,481)
nets in the capacity-0 tiles       87                      100
largest of those nets (tiles)      ``net8065`` (69),       ``net6529`` (71),
                                   ``clut0_read_address    ``u_mixer/u_plane1/
                                   [7]`` (58)              dyuv_color_c3[19]`` (67),
                                                           ``clut0_read_address``
                                                           bits 6, 4, 1 (about 60)
200 um squares with most capacity- (1200, 800), (600,      (1200, 800), (1000,
0 overflow (x, y of the corner)    1200), (1400, 1200),    800), (1200, 600),
                                   (1000, 800)             (1400, 1200)
================================== ======================= =======================

So about a hundred nets, CLUT 0's read address among them, are routed over
blocked tiles, and they, more than crowding in the band, make the rise. The
capacity-0 nets of runs 063 and 060 were not counted the same way, so no
before figure is given. Two of the largest, read from the base's
``5_1_grt.odb``:

- ``net8065`` runs from ``place5260`` (x = 932, y = 498 um, in the band west
  of CLUT 0) to the long-wire buffer ``wire8066``, which legalization put in
  the south edge channel at y = 29.9 um, below the south macro row, and back
  to a register of the mixer's plane 1 at y = 908.5 um above CLUT 0. The
  repair after global routing buffers a long wire at points along its
  straight route, which here crosses the south row and CLUT 0, and the
  nearest free row was beyond the macros. 7 such ``wire`` buffers sit in the
  south edge channel in the base and 12 in revision B.
- ``net5246`` runs from ``place5247`` west of CLUT 0 (x = 1,048, y = 680 um)
  to plane 1's ``visible_c3`` registers above CLUT 0 (x = 1,482 to 1,524,
  y = 908 to 914 um), and its route crosses CLUT 0 (a congested tile at
  x = 1,332, y = 835 um). About 1,215 cells of the mixer's plane 1 and 520 of
  plane 0 lie in the strip above the CLUTs in both revisions.

Next step: keep the long-wire buffers of the repair in the band (legalize
them there, or let the repair buffer such wires along a route around the
macros), then read the remaining capacity-0 nets, before the next detailed
route.

Detailed route
--------------

The base's detailed route started at 00:05 and revision B's at 00:58. At
02:19 the router's own counts were as below; at 02:50 the base stood at
1,969 and 1,401 after passes 10 and 11 and revision B at 14,997 after pass
4.

============= ============================================ ===========================================
Passes        Base (eight threads)                         Revision B (six threads)
============= ============================================ ===========================================
1 to 5        53,067 / 26,265 / 25,565 / 11,666 / 6,530    56,777 / 29,674 / 28,601
6 to 10       4,308 / 3,454 / 2,969 / 2,453
run 066 / 060 45,497 / 21,913 / 21,143 / 8,387 / 4,279;    run 060: 45,163 / 20,641 / 20,215 / 6,906
              2,800 / 1,909 / 1,591 / 1,520                / 2,728 / 1,585 / 1,108 / 948 / 897
============= ============================================ ===========================================

The base stood about twice run 066's count after nine passes, and revision
B's passes ran about three times as long as run 060's (its first took
50 minutes, part of it beside a CI run at low priority). Neither route could
end, and be signed off, within the working session, so this run has no
sign-off, hand-off or own-check figures yet. The global-route databases and
their stamps are saved in the build folder, so the next ``make signoff
ROUTE_WITH_OVERFLOW=1`` at this flow starts from the detailed route. The
overflow of both revisions should be read by region before that route runs,
since it rose threefold on a small change of the netlist.

Not run: sign-off of either revision on the repaired RTL, the hand-off
views, the own layout checks, the picture.
