Integration notes
=================

Misty-DC is the SoC's display controller, delivered as one hardened block on
sky130hd in two revisions with the same netlist: the base outline and
revision B, which is narrower along the east edge to make room for the video
decoder. You connect it to the memory fabric by an AXI4 read port, to the
peripheral bus by APB3, and to the video encoder by 24-bit YCbCr with syncs.

The block is not signed off. Both revisions have been through the whole
sign-off on the second floorplan in run 037, with the flow at commit
90998ff, each with SIGNOFF OPEN, and again at commit 4c95ebf with the same
figures. The views of release 1.0 were written from those layouts at commit
4c95ebf, and written again, with the same content, by ``make signoff`` from a
clean checkout of commit d05a093 (run 039). Run 048 (commit 67dece4) placed
the north row by its read edges on the routing grid and thinned the power
grid to fewer, wider straps; run 050 (commit 441ef40) narrowed the band's
east column from 210 um to 110 um, which moved the CLUTs 100 um east; run
052 (commit 0d7307d) placed the north row by its top edge, 0.94 um lower;
run 053 (commit 89337d9) built the same placement and tree again and let
detailed routing run twenty passes in place of three. Run 057 (commit
8e02066) built both revisions again from an empty build folder, and its one
change is the flow's repair of design rules and timing after global routing,
which runs 027 to 056 skipped when the route went on with overflow. The
first global route ended with 1,555 overflow in the base and 961 in
revision B, as in run 053 (run 050: 1,507 and 1,212; run 037: 13,374 and
15,490), the route went on with that overflow left in it
(``ROUTE_WITH_OVERFLOW=1``), detailed routing left 1,462 and 705 router
violations (run 053: 808 and 675; run 052, after three passes: 14,134 and
14,131), and ``make signoff`` wrote the views in ``build/handoff`` from
those layouts, again with SIGNOFF OPEN and 22 checks passed on each
revision. Run 060 (commit 7b854e4) derated met2 over the rows only in
global routing and took revision B through sign-off again: 652 overflow,
73 router violations and 7 DRC violations; its base route was stopped
before sign-off. Run 066 (commit 94db75c) routed the base from a placement
that keeps the band east of revision B's edge free during global placement
(580 overflow, 127 router violations, 18 DRC violations) and wrote both
revisions' views in ``build/handoff``, revision B's from run 060's
databases. Run 072 laid out both revisions of the RTL with every repair
(the decoder, the pixel reset's APB answer, the reset-domain crossings and
the CLUT write pins): the base's
route of twenty passes left 943 router violations in sign-off, revision
B's route was taken to sign-off after fifteen passes with 6,791, and
``make handoff`` wrote both revisions' views in ``build/handoff`` from
those layouts (SIGNOFF OPEN, 22 checks passed on each). The tables below
give run 072's clock, idle-power and IR-drop figures for both revisions,
beside the earlier runs', and the pin table is run 057's, which the pin
order of runs 066 and 072 repeats (``make pin-table`` on run 072's base
writes the same table)byte for byte. The Liberty figures and the
scan chains described below are run 037's layouts', and all of them will
change once the route is finished. The outline and the pins are the second
floorplan's for both revisions (specification, Floorplan, and Clock gating
and the clock tree). The runs records give the current flow's figures, and
the release note lists what is still open.

AXI read port
-------------

The block is an AXI4 read master with 64-bit data on ``clk_core``. Connect
``axi_ar*`` and ``axi_r*`` to one slave port of the fabric, and
``rst_core_n`` to that port's ARESETn, so that the fabric's side of the port
is reset together with the block's. The block issues one burst at a time, of
at most 16 beats (8 for a display list), never across a 4 KB boundary. It
uses ARID 0 to 3, accepts beats of different IDs interleaved, and needs the
beats of one ID in order. ``axi_rready`` is low during reset and high after
it, because the block reserves buffer space for every burst that it issues.

The fields that never change are not pins. Tie them at the fabric's port as
follows.

============ =========== =========================================
Field        Tie to      Meaning
============ =========== =========================================
ARSIZE       3'b011      8 bytes a beat
ARBURST      2'b01       INCR
ARLEN[7:4]   4'b0000     bursts of at most 16 beats
ARADDR[2:0]  3'b000      every burst starts on an 8-byte boundary
ARCACHE      4'b0000     device, non-bufferable
ARPROT       3'b000      unprivileged, secure, data
============ =========== =========================================

Read latency
^^^^^^^^^^^^

The block tolerates a read latency of 96 ``clk_core`` cycles from the
address handshake to the first beat of a burst, with the memory controller
granting it 400 beats per 720p line (22.22 us). This is a requirement on the
SoC: the fabric must return the first beat of every burst within 96 cycles,
also under load, and grant the 400 beats. The specification's Line budget
section sizes the return buffers for exactly that, so a slower fabric or a
smaller grant shows as late lines, with P0_LATE or P1_LATE set.

The testbench's ``workload`` run holds both planes at full load (1,280
pixels at 8 bits on each plane) against a fabric model whose first beat comes
84 to 96 cycles after the address handshake and which returns at most 400
beats per line. In sign-off's ``bench`` check, which ``make bench`` runs, it
lost 0 of 30,720 checked pixels over three frames on the RTL, in run 037
as in runs 027 to 035. Sign-off's ``gatesim`` check passed it from four
starts on the final netlist of each revision (run 037), as it did in runs
027 to 035.

APB port and interrupt
----------------------

The register port is an APB3 slave on ``clk_apb`` with a 4 KB window: the
block decodes ``apb_paddr[11:2]`` in full. Each access that the core serves
crosses to the core domain and back, so it has wait states, and
``apb_pready`` is low while ``rst_apb_n`` is asserted. The interface
specification (Misty-DC interface, APB access) gives the number of cycles and
the accesses that end with ``apb_pslverr``. ``irq`` is an active-high level
from a ``clk_apb`` register. Connect it to the interrupt controller on the
APB clock.

Video output
------------

``pix_data``, ``pix_hsync``, ``pix_vsync`` and ``pix_de`` leave registers on
``clk_pix``. Sample them on the rising edge of ``clk_pix`` at the encoder.
The block's constraints leave 6.0 ns of the 13.468 ns period for the route
across the video region.

Clocks
------

================ ========= ============ ======================================
Clock            Frequency Pin          Domain
================ ========= ============ ======================================
``clk_core``     80 MHz    north edge   the memory fabric's clock
``clk_apb``      50 MHz    west edge    the peripheral bus clock
``clk_pix``      74.25 MHz east edge    the video clock
================ ========= ============ ======================================

The three clocks are mutually asynchronous, and the block synchronizes every
crossing itself. In scan shift the tester drives all three at 25 MHz, in
phase.

The fabric balances its AXI registers against the block's, so it needs the
core clock's insertion delay from the ``clk_core`` pin to the block's
registers and SRAM clock pins. The specification's limits are 3.5 ns of
insertion and 0.6 ns of skew at ss_100C_1v60. With sign-off's extracted
parasitics and the late derate, the project's clock check (``make
flow-clock``) measured the following over every core-clock sink, the SRAM
clock pins included, on both revisions of runs 037, 042, 048, 050, 052, 053
057, 072 and, for revision B, 060.

=========== ===== ================ ============= ============= ==========
Revision    Run   Corner           Earliest sink Insertion     Skew
=========== ===== ================ ============= ============= ==========
base        037   ss_100C_1v60     3.70 ns       5.93 ns       2.23 ns
base        037   tt_025C_1v80     2.00 ns       3.36 ns       1.37 ns
base        037   ff_n40C_1v95     1.27 ns       2.16 ns       0.89 ns
B           037   ss_100C_1v60     3.58 ns       5.33 ns       1.75 ns
B           037   tt_025C_1v80     1.99 ns       3.05 ns       1.06 ns
B           037   ff_n40C_1v95     1.28 ns       1.99 ns       0.70 ns
base        042   ss_100C_1v60     3.93 ns       5.38 ns       1.45 ns
base        042   tt_025C_1v80     2.12 ns       3.03 ns       0.91 ns
base        042   ff_n40C_1v95     1.34 ns       1.93 ns       0.59 ns
B           042   ss_100C_1v60     4.00 ns       5.47 ns       1.47 ns
B           042   tt_025C_1v80     2.15 ns       3.09 ns       0.94 ns
B           042   ff_n40C_1v95     1.35 ns       1.97 ns       0.61 ns
base        048   ss_100C_1v60     4.00 ns       5.53 ns       1.53 ns
base        048   tt_025C_1v80     2.17 ns       3.13 ns       0.96 ns
base        048   ff_n40C_1v95     1.37 ns       1.99 ns       0.62 ns
B           048   ss_100C_1v60     3.95 ns       5.54 ns       1.59 ns
B           048   tt_025C_1v80     2.17 ns       3.14 ns       0.98 ns
B           048   ff_n40C_1v95     1.38 ns       2.02 ns       0.64 ns
base        050   ss_100C_1v60     3.76 ns       5.30 ns       1.54 ns
base        050   tt_025C_1v80     2.04 ns       3.01 ns       0.97 ns
base        050   ff_n40C_1v95     1.30 ns       1.93 ns       0.63 ns
B           050   ss_100C_1v60     3.24 ns       4.45 ns       1.21 ns
B           050   tt_025C_1v80     1.82 ns       2.49 ns       0.67 ns
B           050   ff_n40C_1v95     1.19 ns       1.61 ns       0.42 ns
base        052   ss_100C_1v60     3.97 ns       5.60 ns       1.63 ns
base        052   tt_025C_1v80     2.18 ns       3.20 ns       1.02 ns
base        052   ff_n40C_1v95     1.38 ns       2.04 ns       0.65 ns
B           052   ss_100C_1v60     3.45 ns       4.61 ns       1.16 ns
B           052   tt_025C_1v80     1.95 ns       2.52 ns       0.58 ns
B           052   ff_n40C_1v95     1.27 ns       1.64 ns       0.37 ns
base        053   ss_100C_1v60     3.97 ns       5.60 ns       1.63 ns
base        053   tt_025C_1v80     2.18 ns       3.19 ns       1.02 ns
base        053   ff_n40C_1v95     1.38 ns       2.03 ns       0.66 ns
B           053   ss_100C_1v60     3.46 ns       4.61 ns       1.16 ns
B           053   tt_025C_1v80     1.95 ns       2.52 ns       0.58 ns
B           053   ff_n40C_1v95     1.27 ns       1.64 ns       0.37 ns
base        057   ss_100C_1v60     3.78 ns       5.37 ns       1.59 ns
base        057   tt_025C_1v80     2.13 ns       3.05 ns       0.92 ns
base        057   ff_n40C_1v95     1.37 ns       1.95 ns       0.58 ns
B           057   ss_100C_1v60     3.51 ns       4.82 ns       1.31 ns
B           057   tt_025C_1v80     1.98 ns       2.73 ns       0.75 ns
B           057   ff_n40C_1v95     1.29 ns       1.76 ns       0.47 ns
B           060   ss_100C_1v60     3.44 ns       4.59 ns       1.15 ns
B           060   tt_025C_1v80     1.94 ns       2.59 ns       0.65 ns
B           060   ff_n40C_1v95     1.27 ns       1.68 ns       0.41 ns
base        066   ss_100C_1v60     3.49 ns       4.61 ns       1.12 ns
base        066   tt_025C_1v80     1.97 ns       2.61 ns       0.64 ns
base        066   ff_n40C_1v95     1.28 ns       1.69 ns       0.41 ns
base        072   ss_100C_1v60     3.78 ns       5.26 ns       1.48 ns
base        072   tt_025C_1v80     2.11 ns       3.01 ns       0.89 ns
base        072   ff_n40C_1v95     1.35 ns       1.93 ns       0.58 ns
B           072   ss_100C_1v60     3.84 ns       5.13 ns       1.29 ns
B           072   tt_025C_1v80     2.18 ns       2.85 ns       0.67 ns
B           072   ff_n40C_1v95     1.42 ns       1.84 ns       0.42 ns
=========== ===== ================ ============= ============= ==========

Both revisions miss the limits, so do not balance the fabric to the
specification's figures. With placement parasitics run 052's trees, which
run 053 builds again, reach 3.89 and 0.95 ns (base) and 3.90 and 0.99 ns
(revision B) (run 050: 3.94 and 0.90 ns, 3.93 and 0.94 ns). The rest lies
between the placement's parasitic estimate and the extraction of the wires
as routed: run 053's twenty passes removed 99% of run 052's shorts and left
the extracted figures within 10 ps of run 052's. Run 057's first global
route gave run 053's figures again, so its trees are taken to be run 053's.
Its extracted insertion, after the repair at global routing, is 0.23 ns lower
in the base and 0.21 ns higher in revision B than run 053's. Run 066's base,
with a new placement and tree, reaches 3.93 and 0.89 ns placed and 4.61 and
1.12 ns extracted. Run 072, on the RTL with every repair and a new
placement and tree, reaches 5.26 and 1.48 ns (base) and 5.13 and 1.29 ns
(revision B) extracted; its placed figures were not measured. Sign-off's
clock check puts the
mean clock arrival at the registers behind the core clock's ports at the
following times.

=========== ========= ============ ============ ============ =====================
Revision    Registers ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 Over 0.5 ns (ss)
=========== ========= ============ ============ ============ =====================
base (037)  125       4.16 ns      2.29 ns      1.48 ns      1, farthest 0.53 ns
B (037)     126       4.10 ns      2.24 ns      1.45 ns      2, farthest 0.69 ns
base (042)  125       4.27 ns      2.34 ns      1.51 ns      none
B (042)     126       4.39 ns      2.40 ns      1.54 ns      2, farthest 0.56 ns
base (048)  126       4.36 ns      2.40 ns      1.54 ns      none, farthest 0.36 ns
B (048)     125       4.24 ns      2.34 ns      1.51 ns      none, farthest 0.48 ns
base (050)  126       4.09 ns      2.26 ns      1.46 ns      none, farthest 0.42 ns
B (050)     126       3.80 ns      2.10 ns      1.37 ns      1, farthest 0.51 ns
base (052)  126       4.29 ns      2.36 ns      1.52 ns      none, farthest 0.45 ns
B (052)     126       3.94 ns      2.17 ns      1.41 ns      2, farthest 0.66 ns
base (053)  126       4.28 ns      2.36 ns      1.52 ns      none, farthest 0.45 ns
B (053)     126       3.94 ns      2.17 ns      1.41 ns      2, farthest 0.65 ns
base (057)  126       4.18 ns      2.30 ns      1.49 ns      1, farthest 0.58 ns
B (057)     126       3.99 ns      2.19 ns      1.43 ns      2, farthest 0.65 ns
B (060)     126       3.96 ns      2.19 ns      1.43 ns      2, farthest 0.69 ns
base (066)  126       4.00 ns      2.20 ns      1.44 ns      3, farthest 0.63 ns
base (072)  126       4.16 ns      2.31 ns      1.49 ns      1, farthest 0.56 ns
B (072)     125       4.25 ns      2.34 ns      1.52 ns      1, farthest 0.59 ns
=========== ========= ============ ============ ============ =====================

The last column counts the registers more than 0.5 ns from that mean at
ss_100C_1v60.

The Liberty models carry the latency as built in every arc. Written by
``make handoff`` from run 037's base database, the slow model gives
5.2 ns from ``clk_core`` to ``axi_arvalid`` at the 10 fF
output load, and up to 9.7 ns to the ``axi_araddr`` bits. The
fast model gives 1.8 ns and 3.2 ns. Revision
B's models, written in the same way from run 037's database, give 5.9 ns and
up to 10.5 ns in the slow model, and 2.0 ns and 3.4 ns in the fast one.

The flow draws the core clock's trunk itself. Buffers run from the
``clk_core`` pin to the AXI channel's mouth and along the band, and each
quarter of the band has a clone of each plane gate beside an ungated driver
of the same delay, so every plane gate sits at the same depth. Below them four
leaf levels are cut by place, and each inferred clock gate has a clone for
each group of its registers, in place of the second leaf level. The
``clk_apb`` and ``clk_pix`` trees are brought to the core clock's mean
arrival with delay cells at their pins (3.72 and 4.59 ns against 4.18 ns
at ss_100C_1v60 with extraction in run 057's base, and 3.58 and 4.77 ns
against 4.16 ns in run 037's). The AXI boundary registers hang on one leaf at
the channel's mouth. The SRAM clock pins, the registers that capture the
SRAMs' read data and every register bank with a clock gate of its own are on
the ungated core clock (run 028), so no register sits behind two gates. Do not
balance the fabric to either revision's figures yet, because they come from an
unfinished route, and the tree is still built against the placement's
parasitic estimate, which lies 1.7 ns (base) and 0.7 ns (revision B) of
insertion short of the extraction of the routed wires (run 053).

Resets
------

Each reset is active low. It may be asserted asynchronously at any time and
in any order with the others, and the block releases it synchronously in
every domain that it reaches. Hold each one low for at least 4 periods of the
slowest clock, with every clock running.

============== ========== ========== ==============================================================
Reset          ``func``   ``shift``  What you see at the ports
============== ========== ========== ==============================================================
``rst_core_n`` 80 ns      160 ns     ``axi_arvalid`` and ``axi_rready`` are low. Every register
                                     access ends with ``apb_pslverr``. Both planes are off
                                     afterwards, and the video timing keeps running with blank
                                     pixels until the core supplies lines again at the next frame.
``rst_apb_n``  80 ns      160 ns     ``apb_pready`` is low and ``irq`` falls. An access in progress is
                                     abandoned. The core registers and the AXI traffic go on.
``rst_pix_n``  80 ns      160 ns     ``pix_de`` is 0, the syncs are at their inactive level and
                                     ``pix_data`` is blank (0x108080). The timing restarts at 720p60
                                     from line 0, and a timing-register access ends with
                                     ``apb_pslverr``.
============== ========== ========== ==============================================================

The first access after ``rst_apb_n`` may start in the first ``clk_apb``
cycle after its release. The interface specification (Misty-DC interface,
Resets and APB access) gives the rest of each reset's effect, including the
register accesses around the release of ``rst_core_n`` or ``rst_pix_n`` that
may end with or without ``apb_pslverr``.

Drive and load at the pins
--------------------------

The block's timing assumes a ``sky130_fd_sc_hd__buf_4`` driving every input,
clocks and resets included, and 10 fF on every output. Keep the SoC's drivers
at least that strong and its loads no larger, or time the boundary with the
SoC's own values from the Liberty models.

Most inputs show a few femtofarads at the pin, but on run 037's unfinished
routes some show far more, because the wire from the pin to the port's
buffer is long and was detoured: ``rst_pix_n``, whose buffer stands beside
the pixel domain's reset synchronizers in the west part of the band, far
from its pin on the east edge (0.96 pF in the base's slow model,
0.45 pF in revision B's), and the AXI inputs, whose buffers stand at the AXI
channel's mouth, about 0.5 mm from their pins (up to 0.27 pF in
the base, 0.30 pF in revision B). Read each pin's capacitance from the
Liberty model of the revision you integrate. This is open: the wire from such
a pin must be buffered along its length once the route is finished
(run 036 tried moving the buffers to the pins, which did not help on the
unfinished route).

Power
-----

The supply pins are ``VDD`` (1.8 V) and ``VSS``, each a ring at the block's
boundary: ``VDD`` outside, 5 um wide on met4 along the west and east edges and
on met5 along the north and south edges, 1.52 um inside the west and east die
edges and 0.40 um inside the north and south edges, and ``VSS`` 1.7 um inside
it in the same way. Both floorplans have the same rings. Inside the block the
rings feed met4 and met5 straps and the met1 rails, and the SRAMs' ``vccd1``
and ``vssd1`` are joined to them. Join the SoC's grid to the rings. The LEF
gives every ring shape, and the joints between your grid and the rings are the
feed points of the block's IR-drop analysis.

The block takes 3% of the supply per rail as its share of the static IR drop,
measured from the ring with 6 mW for each active SRAM. Keep the drop of the
SoC's grid up to the ring within the rest of the SoC's budget, because the two
add. On the second floorplan's unfinished routes of run 037, sign-off
measured 1.33% (24.0 mV) on ``VDD`` and 1.23% (22.2 mV) on ``VSS`` in the
base, and 1.58% (28.5 mV) on ``VDD`` and 1.55% (27.8 mV) on ``VSS`` in
revision B. On run 048's thinner grid it measured 1.61% (29.0 mV) on ``VDD``
and 1.69% (30.4 mV) on ``VSS`` in the base, and 1.87% (33.6 mV) and 2.00%
(35.9 mV) in revision B, worst at the CLUTs' supply pins; with the CLUTs
100 um further east (run 050), 1.61% (29.1 mV) on ``VDD`` and 1.73%
(31.1 mV) on ``VSS`` in the base, and 1.84% (33.2 mV) and 1.97% (35.5 mV)
in revision B; with the north row 0.94 um lower (run 052), 1.61% (28.9
mV) on ``VDD`` and 1.68% (30.3 mV) on ``VSS`` in the base, and 1.84%
(33.1 mV) and 1.97% (35.4 mV) in revision B, and run 053 gave the same
figures. On run 057's layouts sign-off measured 1.61% (28.9 mV) on ``VDD``
and 1.68% (30.3 mV) on ``VSS`` in the base, and 1.84% (33.2 mV) and 1.97%
(35.5 mV) in revision B, worst at the SRAM of CLUT 0, and revision B's
layout of run 060 gives the same figures. On run 066's base sign-off
measured 1.59% (28.7 mV) on ``VDD``, worst at CLUT 0's SRAM, and 1.68%
(30.2 mV) on ``VSS``. On run 072's layouts sign-off measured 1.59% (28.6
mV) on ``VDD``, worst at CLUT 0's SRAM, and 1.70% (30.6 mV) on ``VSS`` in
the base, and 1.82% (32.7 mV) and 1.96% (35.3 mV) in revision B, worst at
CLUT 0's SRAM. The
SRAMs' power is taken as the 6 mW each, not from a model of the macro, so
these figures are estimates.

The standard cells take the following power at tt_025C_1v80 with sign-off's
extracted parasitics, from the testbench's ``idle`` run (both planes off,
background and timing running) and ``workload`` run (both planes blending at
8 bits). The specification's limit is 15% of full load for idle. Each figure
was made by ``make handoff`` on the final database of the run named in the
table.

=========== ===== ============ ============= ==========
Revision    Run   Idle         Full load     Idle share
=========== ===== ============ ============= ==========
base        037   14.48 mW     34.57 mW      41.9%
B           037   13.74 mW     33.18 mW      41.4%
base        042   14.24 mW     34.26 mW      41.6%
B           042   13.81 mW     32.88 mW      42.0%
base        048   13.15 mW     32.80 mW      40.1%
B           048   14.33 mW     33.42 mW      42.9%
base        050   13.45 mW     32.54 mW      41.3%
B           050   13.25 mW     31.92 mW      41.5%
base        052   13.14 mW     31.92 mW      41.2%
B           052   12.96 mW     31.73 mW      40.8%
base        053   13.13 mW     31.91 mW      41.2%
B           053   12.95 mW     31.73 mW      40.8%
base        057   13.15 mW     32.21 mW      40.8%
B           057   13.03 mW     31.90 mW      40.8%
B           060   13.05 mW     31.95 mW      40.8%
base        066   12.97 mW     31.42 mW      41.3%
base        072   13.92 mW     32.12 mW      43.3%
B           072   14.12 mW     32.33 mW      43.7%
=========== ===== ============ ============= ==========

Both miss the limit, and by more than run 031's 31.6% and 32.3%. The plane
gates hang directly on the shared trunk, with no balancing buffers ahead of
them, but the ungated part of the tree reaches the clones of the inferred
gates of the register banks that run 028 moved to the ungated clock (about
800 to 900 since run 033), the 256 capture registers and the 16 SRAM clock pins,
across the whole band, and all of it, the gates' clock pins included,
toggles in idle: in run 034's base the clock group took 11.7 of the 14.5 idle
milliwatts. The netlist simulations behind both revisions' figures report
four ``pix_hsync`` errors at h 1390 to 1393 of line 0, as in run 027, while
sign-off's gate-level simulation of each revision's final netlist passes
every run (runs 057, 066 and 072, as in run 037).

Test
----

============= ===== ===============================================================
Port          Dir   Use
============= ===== ===============================================================
``scan_mode`` in    1 in test: every clock gate is forced on and each reset comes
                    straight from its port. Tie to 0 in functional use.
``scan_en``   in    1 to shift, 0 to capture. Tie to 0 in functional use.
``scan_in``   in    [7:0], one chain each
``scan_out``  out   [7:0], one chain each, from a buffer after the chain's last flip-flop
============= ===== ===============================================================

Every flip-flop is a scan flip-flop on one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``, each with a buffer beside its
``scan_in`` port. In run 037's base each chain holds 1,355 or 1,356
flip-flops (10,846 in all), with up to four lockup latches where the chain
changes clock domain, 18 in all. Revision B's chains of run 037 have the
same lengths, with 16 lockup latches in all. The latches add no cycle. To
shift, hold ``scan_mode`` and ``scan_en`` at 1 and the three resets high, and
drive the three clocks in phase at 25 MHz. A bit appears at ``scan_out[i]``
after as many rising edges as chain i has flip-flops. The block has two timing
modes, ``func`` and ``shift``, each with its own constraints.

Outline and pins
----------------

The outline below is that of run 072's floorplan (commit b0f8d6a). The
outline script sets the core height in whole rows so that the netlist
entering placement fills 42% of the base's core less the macros, and
revision B's width in whole sites so that it fills 47% of B's, so both
follow the netlist. The outline is fixed from the floorplan stage on, so the
routed databases keep it. No hand-off of run 072 has been written yet.

============= =================== ==================== ==============
Revision      Die (um)            Core (um)            Die area
============= =================== ==================== ==============
base          2,269.64 x 1,452.48 2,240.20 x 1,425.28  3.297 mm2
B             2,186.84 x 1,452.48 2,157.40 x 1,425.28  3.176 mm2
============= =================== ==================== ==============

The core starts at (14.72, 13.60) um in both revisions, and the supply rings
lie in the margin around it. Revision B gives up a strip of 82.80 um along
the east edge, 3.7% of the base's width. Both die areas are within the
specification's limits of 3.316 mm2 for the base and 3.190 mm2 for
revision B. Place the block unrotated: the AXI pins face north toward the
fabric, APB, interrupt and scan face west, the video outputs face east
toward the encoder, and the south edge has no pins.

The six line-buffer SRAMs stand in two rows along the north and south
edges, each with its read port toward the band between the rows, which holds
the logic and the two CLUT SRAMs. The AXI, clock and reset pins sit over a
routing channel between the first and second SRAM of the north row, which
leads the AXI nets to the band. Both revisions share the SRAM positions,
since every SRAM lies west of revision B's east edge.

Each signal pin is a 1 um deep shape on its edge. The table gives each port's
edge, layers and span along the edge (x on the north edge, y on the east and
west edges) in the base revision, as ``make pin-table`` printed it from the
pin order of run 057's base database. Revision B has every north and west
pin at the same place, and its east pins at the same y on its own east edge
at x = 2,186.84 um in run 072's outline. The north pins end at x = 781.77
um, far from the eastmost 5% of revision B's north edge, which starts at
x = 2,077.50 um. From
run 048 the north pins keep met4 slots away from the power grid's met4
straps and from the clock hole under ``clk_core``, so most of them, and
``clk_core``, are on met2.

.. The table below is generated: make pin-table REVISION=base (scripts/pin_table.tcl).

==================== ====== ========== ===== ====================
Port                 Edge   Layers      Pins Span (um)
==================== ====== ========== ===== ====================
``axi_arid``         north  met2           2 737.15 to 737.61
``axi_araddr``       north  met2          29 738.07 to 750.95
``axi_arlen``        north  met2           4 751.41 to 752.79
``axi_arvalid``      north  met2           1 753.25
``axi_rready``       north  met2           1 753.71
``clk_core``         north  met2           1 754.17
``rst_core_n``       north  met2           1 754.63
``axi_arready``      north  met2           1 755.09
``axi_rid``          north  met2           2 755.55 to 756.01
``axi_rdata``        north  met2,met4     64 756.47 to 780.62
``axi_rresp``        north  met2           2 780.85 to 781.31
``axi_rlast``        north  met4           1 781.54
``axi_rvalid``       north  met2           1 781.77
``rst_pix_n``        east   met3           1 763.98
``clk_pix``          east   met3           1 761.26
``pix_data``         east   met3          24 695.98 to 758.54
``pix_vsync``        east   met3           1 693.26
``pix_hsync``        east   met3           1 690.54
``pix_de``           east   met3           1 687.82
``scan_out``         west   met3           8 841.50 to 860.54
``scan_in``          west   met3           8 819.74 to 838.78
``scan_en``          west   met3           1 817.02
``scan_mode``        west   met3           1 814.30
``irq``              west   met3           1 811.58
``apb_pslverr``      west   met3           1 808.86
``apb_pready``       west   met3           1 806.14
``apb_prdata``       west   met3          32 719.10 to 803.42
``apb_pwdata``       west   met3          32 632.06 to 716.38
``apb_paddr``        west   met3          10 604.86 to 629.34
``apb_pwrite``       west   met3           1 602.14
``apb_penable``      west   met3           1 599.42
``apb_psel``         west   met3           1 596.70
``rst_apb_n``        west   met3           1 593.98
``clk_apb``          west   met3           1 591.26
==================== ====== ========== ===== ====================

``make handoff`` writes the full pin order of each revision to
``misty_dc_pins.csv``, with one row a pin (``pin,edge,layer,x,y``, x and y
in um at the middle of the pin's side on the die edge), listed by edge from
north and west. ``make pin-check`` compares the two revisions' files: north
and west pins in the same place, no north pin in the eastmost 5% of revision
B's north edge, and the east pins in the base's order on revision B's edge.
It passes on the pin order that ``make handoff`` wrote from the final
databases of both revisions (run 037), as it did on run 035's, 034's and 033's, run
031's, run 030's and run 027's databases,
and ``make pin-check-bad`` shows it failing on a moved west pin, a north pin
near B's east edge and two east pins exchanged. To write the pin order from
a database before the final one, give it as ``HANDOFF_ODB``
(``make pin-order REVISION=b HANDOFF_ODB=.../4_cts.odb``), as was done for
run 030.

Hand-off views
--------------

``make handoff REVISION=base`` (or ``b``) writes the views of one revision to
``build/handoff/REVISION/`` from its final database as it stands, without
running the flow (with ``ECO=1``, from the database after the flow's ECO
round). The Liberty models and the SPEF files take sign-off's
extracted parasitics, so the revision must have been through
``signoff run`` first. ``make signoff`` runs the flow, the sign-off and the
hand-off of both revisions in that order.

=================================== ========================================== =========================
File                                Content                                    Made by
=================================== ========================================== =========================
``misty_dc.gds``                    the layout with the SRAMs' layout merged,  ``make flow-final``
                                    as sign-off's decks read it
``misty_dc.lef``                    abstract: size, pins with layers and       ``make handoff``
                                    places, supply rings, and obstructions on
                                    met1 to met5 over the whole block
``misty_dc_ss_100C_1v60.lib``       timing model of ``func``, slow corner      ``make handoff``
``misty_dc_ff_n40C_1v95.lib``       timing model of ``func``, fast corner      ``make handoff``
``misty_dc.v``                      final netlist, named as the SPEF files     ``make handoff``
``misty_dc_CORNER.spef``            sign-off's extracted parasitics at         ``signoff run``, copied
                                    ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95   by ``make handoff``
``misty_dc_func.sdc``,              constraints of each mode at the boundary   ``make handoff``
``misty_dc_shift.sdc``
``misty_dc_pins.csv``               pin order (above)                          ``make pin-order``
``misty_dc_power.txt``              idle and full-load power (above)           ``make handoff``
=================================== ========================================== =========================

Each timing model is written in an OpenROAD session of its own, with only
its corner's libraries and parasitics loaded, because with several corners
loaded the fast model gets the slow delays. The models leave out the SDC's
driving cells, which would otherwise enter every arc, and its port delays and
derates. The SRAMs have typical views only, which both models use, so every
arc through an SRAM is an estimate.

The SDC of each mode is written before the clock tree is considered, so
every port delay is the specification's budget against the clock at the
port, with no reference to a register inside the block. Use it for the
budgets at the boundary and for the clocks, case analysis and crossing
exceptions of each mode. Use the Liberty models, or the netlist with the SPEF
of each corner, for the block's own delays.

Each revision's views come from its final database (run 037) and carry its
unfinished route's faults. The GDS holds the shorts, the DRC violations
and the wires that touch the SRAMs' inner met2 that the release note lists.
The SPEF files and the Liberty models are extracted from that layout, so
their delays include the router's detours. The abstract has the second
floorplan's outline and pins, and its obstructions cover the die on every
layer from nwell to met5, from y = 0.155 um up (2,269.64 x 1,455.20 um in
the base, 2,185.00 x 1,455.20 um in revision B). No wire of either layout
lies outside the die, so neither abstract has the obstructions of run 027's,
which started 0.34 um west of the die where the router had run a few met5
wires. ``make handoff`` empties the revision's folder before it writes the
views, and the SPEF files are named by corner.
