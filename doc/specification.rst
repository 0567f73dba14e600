Misty-DC specification
======================

Misty-DC is the display controller of an HD set-top SoC. It reads two
graphics planes from memory under the control of per-line display lists,
decodes them into line buffers, blends them over a background color and sends
24-bit YCbCr with syncs to the video encoder at 720p60. It is built flat, as
one hardened block of about 37,000 placed cells and eight SRAMs, on sky130hd
with OpenROAD-flow-scripts, in two outlines: the base revision and revision B,
which is about 85 um narrower on the east side.

What the block does at its ports and registers is given in the interface
specification. This document is the plan behind it: the units and their
clocks, the sizes and margins, the floorplan, the clock tree, the power grid,
scan and the targets.

Clocks and modes
----------------

=========== ========= ========== ===========================================
Clock       Frequency Period     Domain
=========== ========= ========== ===========================================
clk_core    80 MHz    12.5 ns    fetch, list processors, decoders, mixer
clk_apb     50 MHz    20.0 ns    APB bridge and interrupt register
clk_pix     74.25 MHz 13.468 ns  timing generator and output registers
=========== ========= ========== ===========================================

The clocks are mutually asynchronous. The block has two modes. In ``func``
the three clocks run at their own rates. In ``shift`` every clock is driven
from the tester at 25 MHz (40 ns), the three are timed as one synchronous
group, and ``scan_mode`` and ``scan_en`` are 1.

Timing is signed off at ss_100C_1v60 with 5% on-chip variation on cells and
nets (10% on the SRAMs, whose only timing view is typical) and at
ff_n40C_1v95 for hold. Setup uncertainty is 0.4 ns on clk_core and clk_pix
and 0.6 ns on clk_apb. Hold uncertainty is 50 ps.

Units
-----

================== ========== ===============================================
Unit               Clock      Function
================== ========== ===============================================
mdc_apb_bridge     apb        APB3 slave, one access at a time to the core
                              by a request and acknowledge handshake
mdc_regs           core       registers, slot table, interrupts, line-event
                              receiver, timing-register handshake, plane
                              enable sequencing
mdc_fetch_arbiter  core       AXI4 read master, budgets, burst issue, drain
mdc_sync_fifo      both       return buffers, two per plane
mdc_dlp            both       display-list processor, one per plane
mdc_decoder        both       format decoder, one per plane
mdc_line_buffer    both       three 512x32 SRAMs per plane
mdc_clut           both       one 256x32 SRAM per plane with its write queue
mdc_mixer          both       line control, background and blend stages
mdc_mixer_plane    both       per-plane read, CLUT and alpha stages
mdc_async_fifo     core, pix  output FIFO with Gray pointers
mdc_timing_gen     pix        timing registers, counters, syncs, output side
================== ========== ===============================================

"Both" means the plane's gated core clock and the ungated core clock. The
register banks that synthesis gives a gate of their own, the SRAMs and the
capture registers are on the ungated one (see Clock gating and the clock
tree). The wrappers ``mdc_sram_512x32``, ``mdc_sram_256x32``,
``mdc_clock_gate``, ``mdc_sync``, ``mdc_reset_sync`` and ``mdc_link_reset`` hold
every SRAM, clock gate and synchronizer.

Line budget
-----------

A 720p60 line lasts 1,650 pixel clocks, which is 22.22 us or 1,778 core
cycles. The mixer needs 1,280 of them for a line, at one pixel per cycle, and
fills the output FIFO while the pixel side is in its 370-clock horizontal
blanking (398 core cycles).

The memory controller grants 400 beats per line. A plane of 1,280 pixels at
8 bits needs 160 beats, so full load is 320 beats. The reset slot table gives
each pixel requester 7 entries (175 beats, 9% above full load) and each list
requester 1 entry (25 beats, enough for a WAIT and up to 24 other commands per
line). Loads larger than a line's list budget belong in vertical blanking. A
full 256-entry CLUT load is 129 words and needs six blanking slots.

Return buffers
^^^^^^^^^^^^^^

The fabric must return a burst's first beat within 96 core cycles of the
address handshake. The interface specification states this as an assumption,
because the block owner has not given the fabric's loaded latency.

A pixel return buffer holds 32 words, which is two 16-beat bursts. A burst
issued when 16 words of room appear returns after up to 96 + 16 + 6 = 118
cycles (latency, transfer and arbitration). At full load the decoder takes
one 8-bit word every 8 cycles at ``DECODE_WIDTH`` 1, so 16 words last 128
cycles and the next burst arrives before they run out. A full line then
decodes in 1,280 cycles after its first burst, about 1,400 cycles after the
WAIT. With up to about 150 cycles of list words before the WAIT, the line is
ready about 230 cycles (13%) before its event. At ``DECODE_WIDTH`` 2 the same
buffer makes the decoder wait about 54 cycles a burst, and the line is ready
about 450 cycles early. A 48-word buffer would add 1,024 flip-flops per
plane, which the area does not allow.

Every return buffer behaves as the synchronous FIFO of the tsfpga project
(tsfpga synchronous FIFO, code coverage report, entity fifo): its write
ready, read valid, level and almost-full outputs are registered, and a word
can be read at the earliest two cycles after it is written. The project's
buffer adds a synchronous clear, which the drain at a line or frame event
uses.

A list buffer holds 8 words, and a list burst is at most 8 beats, so that a
burst always fits. A typical line needs a few list words, and the requester
fetches ahead while its list processor waits at a WAIT, so most lines find
their commands already buffered at the line event. A line with a 16-entry
CLUT load (about 12 words) needs one more burst after the event, about 110
cycles.

Output FIFO
^^^^^^^^^^^

The output FIFO has 32 entries of 26 bits. The mixer writes faster than the
pixel side reads (80 against 74.25 MHz), so the FIFO runs nearly full during
a line and its depth only has to cover the pixels in flight. The mixer issues
a read only while the FIFO has room for every pixel in its pipeline plus the
pointer synchronizer's delay. That is 6 pipeline stages, one cycle of
lag in the level and the pointer synchronizer, so the mixer stops issuing at
24 entries. The remaining entries let the mixer finish its line about 24 pixel
clocks before the end of the line, and the next line's CLUT writes are
applied in the following blanking interval.

Decoder and decode width
^^^^^^^^^^^^^^^^^^^^^^^^

``DECODE_WIDTH`` sets the pixels that each decoder writes per cycle and
most of the decoder's area. A line decodes in 1,280 / ``DECODE_WIDTH`` cycles
when data is there. The delta-YUV step of a pixel pair starts from the
previous pair, so the additions of one cycle form one chain: one pair at
widths 1 and 2, two pairs at width 4.

The width was set after the first synthesis of the full design, to the value
whose cell count comes nearest the planned 37,000. The first synthesis, with
64-entry output FIFO and 16-word list buffers, gave 53,034 cells at width 2.
Those two buffers were then sized from the pipeline and the list budget
(above), and the synthesized counts became:

============= ================ ===================== =========================
DECODE_WIDTH  Cells            Standard-cell area    Delta-YUV chain (slow)
============= ================ ===================== =========================
1             46,249           0.398 mm2             one pair, about 5 ns
2             47,222           0.404 mm2             one pair, about 5 ns
4             50,626           0.422 mm2             two pairs, 7.7 to 12.6 ns
============= ================ ===================== =========================

Every width is above the plan, so ``DECODE_WIDTH`` is 1. The line budget
above holds at that width, with 13% of margin at full load. The design
remains about 25% above the planned 37,000 cells, because the return
buffers, the output FIFO and the CLUT write queues are flip-flops (about
55% of the cell area). The chain figures come from a synthesis of the
decoder alone with ideal clocks and no wires, so they are estimates. Width 4
misses 12.5 ns with a plain mapping and fits only with the flow's adder
mapping.

Line buffer and CLUT
^^^^^^^^^^^^^^^^^^^^

A plane's line holds 640 words of two 16-bit pixels. Word w is stored in SRAM
(w mod 3) at address (w div 3), and address bit 8 selects the line half, so
each half uses 214 of 256 addresses in each SRAM. The decoder and the mixer
always use different halves. At widths 3 and 4 the decoder writes two
consecutive words, which lie in different SRAMs.

Every SRAM gives its read data after the falling edge of the cycle in which
it samples the address. Its output is therefore captured by registers next to
its pins at the next rising edge, and nothing else follows it in that half
cycle. The capture registers have no enable, so synthesis puts no clock gate
in front of them, and they and the SRAMs are clocked by the ungated core
clock.

Clock gating and the clock tree
-------------------------------

Each plane has one clock gate (``sky130_fd_sc_hd__sdlclkp``, ``u_plane0_gate``
and ``u_plane1_gate``) at the first branch of the core clock trunk, enabled by
the plane's bit of ``plane_clock_enable`` in ``mdc_regs``. The gate opens at the
frame event at which the plane is switched on, and closes after the plane's
beats in flight have been drained once it is switched off.

Synthesis infers a finer gate for every register bank of at least 8
flip-flops that share an enable (``CLOCK_GATE_MIN_REGISTERS``). No sink sits
behind two gates in series, because each gate costs about 0.5 ns of the
3.5 ns insertion budget at the slow corner. A bank that gets its own gate is
therefore clocked by the ungated core clock, and so are the SRAM clock pins and
the capture registers, which have no gate in front of them. The plane gate
keeps the rest of its plane, the registers that load in every cycle.

=============== ======= ================== ========== ==================================
Sinks           Clock   Gate in front      Flip-flops Content
=============== ======= ================== ========== ==================================
plane stages    plane   plane gate         1,068      return buffers' pointers, flags and
                                                      read registers, list processor and
                                                      decoder control, CLUT queue
                                                      pointers, line-buffer read
                                                      select, mixer
                                                      per-plane pipeline
banks           core    its own inferred   9,091      in the planes (7,352): return
                        gate                          buffers' words, CLUT queue words,
                                                      list processor's command words,
                                                      shadow registers, line number and
                                                      CLUT write register, decoder's word
                                                      window and counts, mixer per-plane
                                                      line state and pixel index; in the
                                                      rest: output FIFO storage, fetch
                                                      arbiter, registers, mixer line
                                                      control
core registers  core    none               151        registers that load in every cycle,
                                                      reset synchronizers, CLUT table
                                                      write registers
read path       core    none               256        capture registers, and the 16 SRAM
                                                      clock pins
=============== ======= ================== ========== ==================================

The flip-flop counts are those of run 028's synthesis, in which no inferred
gate takes its clock from a plane gate.

A bank on the ungated clock must never be written while its plane's gate
enable is low, so that its own gate stays closed in idle and the bank holds its
value as it would behind the plane gate. The same rule holds for the chip
select of every SRAM port. The design keeps it in two ways:

- The fetch arbiter writes a return buffer only for a beat of a burst that it
  issued. It issues none for a plane that is off, and the plane's gate closes
  only once the beats in flight have arrived, which the arbiter discards after
  the frame event that switched the plane off. The decoder's output flags,
  which drive the line buffers' write selects, are cleared at the line event,
  before the gate can close. The mixer reads a plane's line buffer and CLUT
  only while that plane was on at the last line event.
- A bank whose enable comes from its plane's own state (list processor,
  decoder, mixer per-plane stages, CLUT queue words) loads only when that
  enable and the gate enable are both high. Such a bank changes in exactly
  the cycles in which it would change behind the plane gate, because the gate
  passes an edge only when its enable was high in the cycle before, and
  ``plane_clock_enable`` is a register on the same clock.
- The CLUT's table write registers are core registers with no gate: the
  address and data load the queue head in every cycle, and the write enable
  is set for the one cycle after a dequeue at an edge of the running plane
  clock. A table write therefore follows its dequeue by one cycle, and the
  last one before the gate closes falls in the first cycle after it; while
  the gate stays closed the table is not written. A core reset thus changes
  the table's write pins only at an edge of ``clk_core`` (see Resets).

While a switched-off plane is drained, its gate enable stays high, so its
units run as before and the arbiter drops the arriving beats. In ``scan_mode``
every gate, the inferred ones included, is forced open. In idle (both planes
off) the core clock reaches the arbiter's control, the registers, the mixer's
line control and background stage, the FIFO's write side, the clock pins of
the closed inferred gates, the 16 SRAM clock pins and the 256 capture
registers.

The core clock enters on the north edge beside the AXI pins, and
flow/scripts/clock_trunk.tcl draws its trunk before the tree builder runs:

- a clkbuf_16 at the pin, in a hole in the north edge channel, and one at the
  AXI channel's mouth;
- one clkbuf_16 for each half of the band, in the CLUT strip midway between
  its two slices' drivers, driven from the mouth;
- in each quarter of the band's width (a slice), at the centre of the slice's
  sinks, a clone of each plane gate and an ungated driver, one clkbuf_16 whose
  delay with the half buffer's slew matches a gate's. Each slice's
  plane-gated and ungated sinks move onto them, so every plane gate sits at
  the same depth and each gated subtree stays within its slice;
- the AXI boundary registers on one leaf at the channel's mouth, driven from
  the nearer half buffer through two clkbuf_16 stages.

flow/scripts/clock_leaves.tcl then draws the same four levels below every
driver, each group cut from its sinks by halving the longer side of their
spread at the median until it holds few enough sinks within a small enough
square. Every level is first cut at the CLUT column's west edge, so that no
clock net of a level joins sinks on both sides of it, where every net takes
one of the few horizontal tracks of the strip and the CLUT channel (Wire
budgets; run 037: the clock nets across the edge went from 74 to 28 in
revision B):

============ ============================== ===================================
Level        Cell                           Loads
============ ============================== ===================================
L0           clock buffer beside the driver at most 6 L1 loads
L1           clock buffer at its group's    at most 6 loads within 300 um
             centre
L2           clock buffer at its group's    at most 6 leaves within 200 um
             centre, or an inferred gate
leaf         clock buffer                   at most 24 registers within 150 um,
                                            or one SRAM clock pin
gate leaf    clock buffer beside its gate   at most 32 of the gate's registers
                                            within 200 um
============ ============================== ===================================

Each clock buffer is the smallest of clkbuf_2, clkbuf_4, clkbuf_8 and
clkbuf_16 that drives its pins from where it stands with about 0.2 ns of slew
at the slow corner, counting the pins' capacitance and 0.215 fF for each um of
the net's half perimeter, a twentieth longer for each pin beyond two.
An inferred gate (sdlclkp_4) takes the place of an L2 buffer, so a gated
register sits exactly as deep as an ungated one, and it drives only the
buffer beside it, because a sdlclkp_4 meets the 0.24 ns clock slew limit at the
slow corner only on a short net. A bank whose registers spread over the band
(a return buffer's word is placed sliced by bit, so its 64 registers can span
1,300 um) gets a clone of its gate for each group of its registers, with the
gate's enable and test enable, on the ungated driver of the slice where the
clone stands. Run 033 made 649 clones of the 200 inferred gates of the core
clock. Scan reordering moves each lockup latch beside the flip-flop whose
clock it takes, so that the latch stays on that flip-flop's leaf. The tree
builder builds only the trees of ``clk_apb`` and ``clk_pix`` and of the gates
in their domains, with clkbuf_4 and clkbuf_8 leaves and a clkbuf_16 root, and
flow/scripts/clock_root.tcl puts a clkbuf_16 beside their pins after the tree
is built. Scan shift times the three clocks as one group, so
flow/scripts/clock_balance.tcl then brings the mean arrival at the registers of
``clk_apb`` and ``clk_pix`` to the core clock's: it adds clock delay cells
(clkdlybuf4s25_2, about 0.48 ns each at the slow corner) between each port and
its root buffer, one at a time while that brings the two nearer. In run 034's
base it added four on ``clk_apb`` (1.73 to 3.68 ns) and two on ``clk_pix``
(2.77 to 3.76 ns), against the core clock's 3.62 ns, with placement
parasitics. These clocks toggle in idle, so the delay cells count in the idle
power; the core clock's ungated leaves are never balanced that way.

At the slow corner, with parasitics estimated from the placement, the trunk
takes about 1.6 ns to the half buffers' outputs (pin buffer 0.4 ns, mouth
0.55 ns and half buffer 0.6 to 0.67 ns, each driving 450 to 1,100 um of wire), a
plane gate or the ungated driver about 0.45 ns, and each of the four levels
0.3 to 0.45 ns, so the latest sinks arrive at about 3.8 ns (run 033). Both
SDCs limit clock-path slew to 0.24 ns (``set_max_transition -clock_path``),
which keeps it near 0.15 ns at the typical corner, and scripts/clock_slew.tcl
reads the slew at every clock-tree pin at each corner and mode on the final
layout. scripts/clock_insertion.tcl measures insertion and skew over every
core-clock sink, SRAM clock pins included, at each corner and mode.
``CLOCK_TRUNK=0`` builds the stock tree instead, for comparison.

Repair after the tree
^^^^^^^^^^^^^^^^^^^^^

The tree stage's hook (flow/scripts/cts_hooks.tcl) reads the constraints
again with the tree built, balances ``clk_apb`` and ``clk_pix``, orders the
scan chains, and then repairs design rules, setup and hold against the
flow's functional constraints, with a hold margin of 0.15 ns. The port
buffers stay where the placer put them, beside the cells they serve: on run
035's base 84 of 239 ports have a cell more than 100 um from the pin, most
of them AXI ports whose buffers stand at the AXI channel's mouth (about 500
um, the channel's length, since the channel has no rows), and ``rst_pix_n``'s
buffer stands 1,689 um from its pin, so the hand-off model gives that pin
1.0 pF (run 034's base) and 0.72 pF (run 035's revision B). Moving the buffers beside their pins (run 036) did not help on
the unfinished route and was not kept.

Those constraints treat the three clocks as asynchronous and check no removal
from the reset ports, so the stage ends with flow/scripts/shift_hold.tcl in
a session of its own: it reads the database with the ``shift`` constraints
at the slow and fast corners, adds the functional bounds on the same paths
(5 ns from a reset port, counted here from the port's 10 ns input delay with
the clock latencies, and 12.5 ns between clocks), leaves the ``scan_in``
paths to the functional repair (they have 2.5 ns there), keeps the repair to
the cells outside the platform's dont-use list, as the flow's own stages do,
repairs hold, which covers removal, with the same margin, legalizes the new
cells and writes the database back. The removal time of a synchronizer's flip-flop at the slow
corner, about 0.7 ns, is longer than the path from its port, so without it
removal failed by 0.7 to 0.9 ns however well the trees were balanced (run
034). In run 035 it added 97 delay cells in the base and 77 in revision B.

Detailed route with overflow
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``ROUTE_WITH_OVERFLOW=1`` detailed routing runs twenty passes in
saved stages. Stage ``drt1`` runs passes 0 to 9 from the global route and
keeps ``5_2_route_part1.odb``. In the base, stage ``route`` starts the router
again on that database in the ORFS variant ``base_part2``, where its passes 0
to 2 route only nets without wires and passes 3 to 12 repair, and then fills
the rows in the revision's own folder. Revision B's repair passes took 21 to
50 min each at six threads (run 072), so there stage ``drt2`` restarts the
router in ``b_part2`` for passes 3 to 7 and keeps ``5_2_route_part2.odb``.
With ``ROUTE_PART3_END_ITERATION`` set, stage ``route`` restarts it on that
in ``b_part3`` for passes 3 to that pass; by default it takes drt2's wires as
they are, because run 072's revision B went only from 8,027 to 7,120 of
the router's own violations in drt2's passes, most of them at the AXI
channel's mouth, so that revision B's route of run 072 is fifteen passes, unfinished.
A working session that ends during a stage keeps the stages before it. The
restarted passes use the settings of a single route's passes 3 to 12 (3 to
7 in revision B), not 10 to 19.

A restarted router can stop in its first pass on a pin that has no access
point next to the kept wires (``DRT-1231``; run 072's base, on the ``SCE``
pin of ``u_regs/slot_table_register[12]``). The stage then removes the kept
wires of every signal net of that instance, keeping their global-route
guides, and starts the router again, at most twelve times, as the ECO round
below does.

ECO on the routed database
^^^^^^^^^^^^^^^^^^^^^^^^^^

The flow's last stage (``make flow-eco ECO=1``) is one ECO round on the
final database of a revision, in the ORFS variant ``base_eco`` or ``b_eco``.
Sign-off first extracts that database's parasitics at both corners
(``signoff run --only parasitics``), and flow/scripts/eco.tcl reads them with
the ``func`` constraints, which hold ``scan_en`` and ``scan_mode`` at 0 as
sign-off does. It removes the fill cells, repairs slew and capacitance, then
setup without gate cloning (run 054's repair cloned a clkbuf_16 across 2,127
um), then hold with the flow's hold margin. The repair may not use
``buf_1``, ``clkbuf_1``, ``buf_2`` or ``clkbuf_2``: a net that it makes has
no parasitics until it is routed, so it sizes the net's driver for the pins'
load alone, and run 056's worst new paths ran through such buffers. The
resizer's placement estimate cannot stand in for those nets, since made
before the extracted parasitics are read it stops the repair with EST-0104
(run 067). With ``ECO_REPAIR=antenna`` the round repairs nothing and
changes no cell; its detailed route step then repairs antennas after
routing, ``ECO_ANTENNA_ROUNDS`` times at most (one by default). On run
060's revision B one round inserted 522 diodes and the route after it began
again at 26,544 of the router's own violations (run 068).

Legalization then places the new and resized cells with every unchanged
cell within 20 um and two rows of one of them free to shift
(``ECO_WINDOW_X``, ``ECO_WINDOW_ROWS``) and every other cell, the antenna
diodes included, locked. With every unchanged cell locked, cells that grew
by a drive step found no gap near them in the band and went up to 508 um
away (run 056). After each placer round, a new buffer that moved 40 um or
more (``ECO_FAR_BUFFER``) is removed again (its loads go to its input net),
an unchanged cell that moved as far goes back to its place and orientation
and is locked, and the placer runs again, at most nine times; the round stops
if a cell is not in its row's orientation. A resized cell that moves far is
not undone. The strip above the north row, with its write-port logic, port
buffers and about 1,200 antenna diodes, has no free room, so most far moves
come from there (run 056).

With ``ECO_ROUTE=incremental``, the default since run 054, the round removes
only the wires of the nets that its repair or legalization touched (other
pins, or a pin on an added, resized or moved cell), keeps the antenna diodes,
routes those nets globally and lets ORFS's detailed route, final report and
GDS steps follow: the detailed router keeps the wires that it reads from the
database and routes only where they are missing or break a rule. When the
detailed route stops on a pin without an access point next to kept wires
(DRT-1231, runs 054 and 056), flow/scripts/eco_unroute.tcl removes the kept
wires of that pin's instance and the route starts again, at most twelve
times; any other failure stops the stage. With ``ECO_ROUTE=full`` the round
removes the antenna diodes and every signal wire and ORFS's global route
step routes the block again (run 038); on run 037's routes that made global
routing end with 12% and 20% more overflow, and the repairs, made against
the first route's detours, met new detours. Hold in ``shift`` is not
repaired in the round, because sign-off's port-delay helper, which the
``shift`` constraints use, accepts one set of constraints a session.

``make signoff`` and ``make handoff`` read the final stage's databases, and
the round's with ``ECO=1``. On run 053's layouts the round (run 056) halved
the pins over the slew limit (2,169 and 1,473 in place of 4,425 and 3,349)
and cut the setup misses to 27 and 61 endpoints, but buffers of its own,
sized for shorter nets than they were routed, made worst paths of -9.16 ns
(base) and -5.86 ns (revision B) and, on ``rst_pix_n``, a recovery miss of
-2.92 ns in the base; the route of the touched nets left 1,163 and 871
router violations in place of 808 and 675 and, in revision B, one open net,
``axi_rdata[20]`` (SIGNOFF FAIL). So the round stays opt-in.

Resets
------

Each reset port drives a reset synchronizer (``mdc_reset_sync``) in its own
domain, which asserts asynchronously and releases after two edges of its
clock. Where a reset must also clear the far side of a crossing, a link reset
synchronizer (``mdc_link_reset``) in the far domain is cleared at once by that
domain's own reset port and samples the other port as data through two
flip-flops. A link reset therefore asserts from a register of its own clock,
and a reset of one domain changes the registers of another domain that keep
running only at an edge of their clock, as a timed update.

================ ============== =============================================
Synchronized     Clock          Cleared by
================ ============== =============================================
core             clk_core       rst_core_n
core APB link    clk_core       rst_core_n, or rst_apb_n after two edges
core pixel link  clk_core       rst_core_n, or rst_pix_n after two edges
core CLUT        clk_core       rst_core_n after two edges
APB              clk_apb        rst_apb_n
APB core link    clk_apb        rst_apb_n, or rst_core_n after two edges
APB pixel flag   clk_apb        rst_apb_n, or rst_pix_n after two edges
pixel            clk_pix        rst_pix_n
pixel core link  clk_pix        rst_pix_n, or rst_core_n after two edges
================ ============== =============================================

The APB core link is also the bridge's view of ``rst_core_n``, and the APB
pixel flag its view of ``rst_pix_n``. A timing-register access during which
the bridge sees the flag low ends with PSLVERR once the core has answered.

Three rules keep a crossing whole while only one of its sides is in reset.
The toggles of the APB, timing-register and line-event handshakes cross
through three flip-flops, so that a toggle which its own side's reset clears
arrives no earlier than the far side's link reset, which clears the receiver
at that edge. The data fields of those handshakes have no reset, so no reset
changes them while the far side takes them. The CLUT write queue is held
while the core pixel link is in reset, because the mixer's cleared slot state
reads as idle.

The CLUTs keep their content through every reset, so a core reset must not
change a CLUT SRAM's write pins in mid-cycle. The queue pointers and the
table write enable are cleared by the core reset taken as data through two
flip-flops of ``clk_core`` (``u_core_clut_reset``, an ``mdc_link_reset``
with no local reset), and the table's address and data registers have no
reset. The core pixel link in the dequeue condition, which ``rst_core_n``
clears at once, stops dequeues from the second edge after the reset falls,
and the queue takes no write until its pointers are released. After any
core reset each entry holds its old or its new value. ``make reset-domains`` checks the first property on the RTL
(see the verification guide).

A reset must be held for 4 periods of the slowest clock (80 ns in ``func``,
160 ns in ``shift``). Four periods let each two-stage synchronizer of the far
domain sample the low level at two edges, so that its assertion and release
never come from a glitch, and let a handshake that was in flight see both of
its ends cleared.

In ``scan_mode`` each synchronizer is bypassed and its reset comes straight
from its port, so the tester controls it.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, from ``scan_in[i]``
to ``scan_out[i]``. The RTL and the synthesized netlist have plain flip-flops
and tie ``scan_out`` low. The flow inserts scan in two steps, so the chains
follow the placement.

Replacement
^^^^^^^^^^^

``flow/scripts/scan_replace.tcl`` runs at the end of the floorplan step. It
replaces each flip-flop by the scan flip-flop of the same function and drive
strength (``dfxtp`` by ``sdfxtp``, ``dfrtp`` by ``sdfrtp``, ``dfstp`` by
``sdfstp``), with the same name and connections. It joins the test enable
(SCE) of every clock gate to ``scan_mode``. The two plane gates have that
connection in the RTL. The gates that synthesis infers have their SCE tied low,
and the script removes those tie cells. The SCD and SCE pins of the flip-flops
stay open through global placement, because a ``scan_en`` net on every
flip-flop makes the timing-driven placer's repair several minutes slower for
each pass.

Stitching
^^^^^^^^^

``flow/scripts/scan_stitch.tcl`` runs after global placement. It orders the
flip-flops by location and wires them as follows:

- The flip-flops are sorted from south to north and cut into eight strips of
  equal count. Chain i takes strip i, so ``scan_in[0]`` feeds the southern
  strip.
- Each strip is crossed eastwards in its southern half and back westwards in
  its northern half, so each chain starts and ends near the west edge, where
  the scan pins are. Within a half, the order cuts the flip-flops into cells
  about 25 um high, so a column of flip-flops in a channel between macros is
  crossed once.
- The clk_core flip-flops carry each chain, with those behind the plane gates
  and the inferred gates. The clk_apb and clk_pix flip-flops of a strip form
  one block each, which is inserted where it lengthens the chain least. Every
  chain therefore starts and ends in the clk_core domain.
- A lockup latch (``sky130_fd_sc_hd__dlxtn_1``, named ``scan_lockup_C_N``)
  follows the last flip-flop before each change of domain. It is clocked by
  that flip-flop's clock and is transparent while the clock is low, so the next
  flip-flop captures the previous cycle's bit even if its own clock arrives
  later.
- The first stage of each synchronizer (the ``stage1`` registers of
  ``mdc_sync``, ``mdc_reset_sync`` and ``mdc_link_reset``) is followed directly by its second
  stage. No chain ends on a first stage, and a first stage feeds nothing but
  its second stage.
- ``scan_out[i]`` is driven by the last flip-flop through a buffer
  (``scan_out_buffer_i``), in place of the tie cell.
- ``scan_en`` drives one buffer (``scan_enable_buffer_N``) for each 50 um
  square that holds flip-flops, and each buffer drives the SCE pins in its
  square. The flow's repair then sizes the tree.

The script traces every chain from port to port before it finishes and stops
the flow if a chain breaks. It writes ``scan_chains.txt`` to the results
folder, with one line for each chain: its index, flip-flops, lockup latches,
estimated length in um, clock domains in order, and its first and last
flip-flop.

Ordering after the tree
^^^^^^^^^^^^^^^^^^^^^^^

``flow/scripts/scan_reorder.tcl`` runs in the clock-tree hook, after the tree
is built and before the repair. Each chain keeps its flip-flops, domain blocks
and lockup latches. Within a block the flip-flops are put in order of falling
clock arrival at the slow corner, in bins of 0.2 ns, nearest first within a
bin, a step across the CLUT column's west edge counting 5,000 um more, so
that each bin crosses the edge at most once (run 037). A flip-flop then launches no earlier than the next one captures, less one
bin, so shift needs few hold buffers even where the gated branches arrive up
to 3 ns apart. The block's first unit stays first, so a synchronizer's first
stage is still never fed by a port or a lockup latch, and each lockup latch is
closed by the clock of its block's new last flip-flop. The chain keeps the
net that feeds its first element, and every ``scan_in`` port that meets logic
directly gets a ``buf_2`` beside it (``scan_in_buffer_i``), since the chains
are stitched after the flow has buffered the ports (run 035). The script
rewrites ``scan_chains.txt`` with each chain's index, flip-flops, lockup
latches, length, and first and last flip-flop. The order about doubles the
chains' wire (run 023).

================ ====================================== ========
Setting          Variable in ``flow/config.mk``          Script
================ ====================================== ========
Replacement      ``POST_FLOORPLAN_TCL``                  ``flow/scripts/scan_replace.tcl``
Stitching        ``POST_GLOBAL_PLACE_TCL``               ``flow/scripts/scan_stitch.tcl``
Ordering         ``POST_CTS_TCL``                        ``flow/scripts/scan_reorder.tcl``
================ ====================================== ========

The stitch cannot run after the flow's first global placement step
(``POST_GLOBAL_PLACE_SKIP_IO_TCL``), because that step places nothing when
every pin is already placed.

Chains
^^^^^^

The base revision gives these chains after global placement. The length is the
sum of the distances between consecutive cells, port to port.

===== ============ ============== ========= ======================================
Chain Flip-flops   Lockup latches Length    Domains in order
===== ============ ============== ========= ======================================
0     1,361        2              18.8 mm   clk_core, clk_pix, clk_core
1     1,361        2              20.1 mm   clk_core, clk_pix, clk_core
2     1,360        4              19.4 mm   clk_core, clk_apb, clk_core, clk_pix, clk_core
3     1,361        4              16.1 mm   clk_core, clk_apb, clk_core, clk_pix, clk_core
4     1,361        4              15.2 mm   clk_core, clk_apb, clk_core, clk_pix, clk_core
5     1,360        0              15.3 mm   clk_core
6     1,361        0              15.8 mm   clk_core
7     1,360        0              27.3 mm   clk_core
===== ============ ============== ========= ======================================

Chain 7 is the longest, because its strip holds the capture registers in the
north channel and the flip-flops in the AXI channel and the north row's east
end.

Shift
^^^^^

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and the three reset ports
high, and drive ``clk_core``, ``clk_apb`` and ``clk_pix`` in phase at 25 MHz.
Set ``scan_in`` while the clocks are low. A bit appears at ``scan_out`` after
as many rising edges as its chain has flip-flops. The lockup latches add no
cycle.

Scan flush test
^^^^^^^^^^^^~~~

``scripts/scan_flush.sh`` simulates the final netlist in Icarus Verilog with
the PDK's cell models (``-DFUNCTIONAL``, one time unit of delay on each
flip-flop and latch and none on the clock buffers) and the SRAM models. It
shifts the pattern 0011 0101 eight times and then 192 random bits through all
eight chains at once, as described under Shift, and compares every bit at
``scan_out`` once the chain is full. It takes the chain lengths from
``scan_chains.txt`` beside the netlist, and fails if they do not add up to the
netlist's scan flip-flops, if a plain flip-flop is left, if a bit differs, or
if the simulation cannot run.

.. code-block:: sh

   scripts/scan_flush.sh                  # base revision, 6_final.v
   scripts/scan_flush.sh NETLIST CHAINS   # another netlist and chain list

A run on the base revision's netlist after placement repair takes about one and
a half minutes. With the SCD pin of one flip-flop in chain 3 tied to its own Q,
the test reports 257 mismatches on chain 3 and fails.

Floorplan
---------

Starting utilization is the standard-cell area of the netlist that enters
placement, after scan replacement and before any placement buffering, over
the core area less the macros. flow/scripts/outline.tcl counts every
flip-flop at its scan twin's area and leaves out the tie cells that scan
replacement removes, then sets the core height in whole rows so that this
figure is 42% at the base width of 2,240.20 um, and revision B's width in
whole sites so that it is 47% at the same height. With 0.464 mm2 of cells the
core is 2,240.20 x 1,428.00 um (1.57:1) and revision B is about 86 um
narrower (3.8%). The eight macros cover 2.089 mm2 (six of 683.10 x 416.54 um
and two of 479.78 x 397.50 um). Sign-off's utilisation_pct counts cells, taps
and macros over the core area, so it reads about 85% for the same floorplan.
The floorplan check prints both figures.

====================== =============== ============================================
Region (north first)   Height          Content
====================== =============== ============================================
north edge channel     at least 24 um  driver rows and plane 0 write bus
north row              416.54 um       plane 0 line buffers (MX), AXI channel
band                   about 536 um    all logic; CLUTs (R0) on its south edge
south row              416.54 um       plane 1 line buffers (R0)
south edge channel     at least 24 um  driver rows and plane 1 write bus
====================== =============== ============================================

Every macro turns its read port (``dout1``, 32 bits) toward the band, so the
north row is mirrored (MX) and the south row is not. Every macro's top edge
stands 0.8 um above a multiple of 6.9 um, the global-routing grid, as the
closing guide of the sign-off tool ('signoff help closing', sky130hd at size)
records for SRAMs (a top edge there
routed; 2.5 and 3.6 um overflowed); for the mirrored north row the top edge is
the write edge, whose pins are on met4. Runs 044 to 050 placed the north row
by its read (bottom) edge instead, 6.1 um above a multiple, after run 043
had measured 8,887 to 8,117 (base) and 8,653 to 7,976 (revision B) overflow
for it, one placement each, a gain within the spread of the global router's
final overflow from one placement to the next. That left the north top edges
1.74 um above a multiple, where the vertical edges of that global-routing
row have a capacity of 0 or 1: with the east column at 110 um the row held
about 200 vertical overflow in each revision, and the north row placed by
its top edge again took the north edge channel's vertical overflow from 211
to 31 (revision B) and from 206 to 26 (base) (run 049, 961 and 1,555 in
all). The flow places it so from commit 107f660, and the floorplan check
tests every macro's top edge; run 052 built it, with 1,555 (base) and 961
(revision B) overflow. The write port, whose
data, mask and address are shared by a plane's three macros, then faces the
edge channel, and the write bus reaches it through a riser at the row's west
end. Both rows use the same columns, west to east: the riser, the first macro,
the AXI channel (north) or a flank gap of the same width (south), the second
macro, a flank gap, the third macro and the row's east end. The AXI, clock and
reset pins sit on the north edge over the AXI channel at one-track pitch on
met2 and met4. Every macro lies west of revision B's east edge, so both
revisions share the macro positions and the north and west pins, and revision B
moves only the east column of logic and the east pins, which keep their order.

The CLUTs stand side by side on the band's south edge, east of its middle,
unrotated, with their read ports toward the strip of band above them, where
the mixer's CLUT capture registers sit. They cover the read edges of about 1.4
south macros, so a channel between the CLUTs and the south row carries those
read pins, their capture registers on three rows (the capture rows) and the
CLUTs' own write pins. The mixer, output FIFO and timing generator sit east
of the CLUTs: in the band's east column, 110 um wide in revision B and
194.64 um in the base, and in the strip above the CLUTs. The column was 210
um wide from the first floorplan to run 048, a width that had never been
derived; the placer then filled the west part of the band and spread plane
0's pixel buffer, a unit that talks only to units in the west, into the
strip. With 110 um the pixel buffer of revision B lies wholly west of the
CLUTs, the mixer fills the strip, and the global route after the tree ended
with 1,212 overflow in revision B and 1,507 in the base, against 5,656 and
5,541 at 210 um (runs 049 and 050; 150 um gave 1,110 and 3,298, and 130 um
gave 753 in revision B, each one placement). In the base the placer still
spread the mixer into its wider column and part of plane 0's pixel buffer
into the strip, and its first global route ended with 1,103 overflow
against revision B's 652 (run 060). The flow therefore keeps the base's band
east of revision B's edge free during global placement, as it does the
driver rows, and opens it for legalization and repair, so that the base
places its band as revision B does: 580 overflow (run 063), and 127
router violations after the twenty-pass detailed route (run 066). Placing the
base's CLUTs 110 um from its own edge gave 682 (run 061), but would give
the two revisions different macro positions.

Wire budgets
^^^^^^^^^^^^

Each channel and gap is sized from the nets that run along or through it
against its tracks, at most 70% used. Tracks per um of width are 2.94 on met1,
1.47 on met3 and 0.29 on met5 (horizontal), 2.17 on met2 and 1.09 on met4
(vertical). Channels have no rows, so met1 carries no rails there. A met4 or
met5 strap takes about two tracks.

===================== ========= =========================================== ====== ========== ======
Channel or gap        Width     Nets along or through it                    Nets   Tracks     Used
===================== ========= =========================================== ====== ========== ======
edge channel          24.48 um  write bus (data 32, mask 4, address 9),     53     88         60%
                                three macros' select and write enable, read
                                address bits 7 and 8
west riser            30.36 um  write bus, first macro's port-0 flank       61     97         63%
AXI channel           57.96 um  110 AXI pins, clock and reset, flanks of    128    185        69%
                                the first two north macros
row gap               9.20 um   flanks of the second and third macros, read 18     30         60%
                                address bits 7 and 8
east row end (B)      7.36 um   third macro's port-1 flank                  8      24         33%
CLUT channel          45.56 um  CLUT write buses, covered macros' captured  122    180        68%
                                data and read address
gap between the CLUTs 8.28 um   flanks of both CLUTs                        13     27         48%
===================== ========= =========================================== ====== ========== ======

The table leaves out the one cut that binds: the CLUT column's west edge.
Between the west part of the band and the logic north of the CLUTs (the
strip, 94.06 um), in the CLUT channel (51.0 um with its capture rows) and in
the east column, every net of the band that joins the two sides crosses
that edge in the strip or in the channel, since the CLUTs block met1 to met4
and the rows block them above and below. After the tree (run 035), 554 nets
in the base and 576 in revision B join band cells on both sides of it,
against about 680 horizontal tracks in the strip and the channel together
(4.70 per um on met1, met3 and met5), which is 81% and 85% before the
straps, the rails of the strip's rows and the local wiring of the cells in
both. Plane 0's pixel buffer, which the placer spreads into the strip, gives
about 160 of them, the line buffers' read multiplexers about 200 (base,
run 034's tree). Run 034's global route put 89% of its overflow (15,200 of
16,993) on tiles over the macros, where the direction has no track, from 273
nets, most of them nets between the west band and the strip that found the
strip full and went round over the north row or over the CLUTs.

Run 037 read the crossing nets of revision B stage by stage: 430 at global
placement (166 from logic, 264 from the placer's repair buffers, which take
nothing away from or add nothing to the logic's cut: the signal nets after
the tree trace back to 430 distinct nets), and, after run 035's tree, 74
clock nets and 41 scan nets more. The placer's cut is already about three
times smaller than the boundary between the units that work on each side
(1,370 nets), so a placement region for those units would cut more nets; it
was counted on the placement, not tried. The
tree stage now keeps every clock group and every scan-order bin on one side
of the edge (Clock tree; Ordering after the tree), and the global route
derates met1 for rails and pins over the rows only, since the channels have
no cells and this table counts their met1 tracks in full. On revision B's
placement the crossing nets after the tree went from 577 to 504 and the
global route's overflow from 20,508 to 15,490, and on the base's from 554 to
510 and from 17,112 to 13,374 (run 037; ``make door-cut`` counts them).

The global router keeps the solution of its last extra iteration, not its
best, and on this band more iterations leave more overflow: on revision B
after the tree the final overflow was 8,653 after ten, 9,481 after fifteen,
34,878 after twenty and 15,490 after thirty (run 042). The flow therefore
stops at the tenth, which brought the overflow to 8,887 (base) and 8,653
(revision B) and the global wire length down by 9% and 11%; on the thinner
power grid twenty gave 29,207 against 5,872 after ten (run 047). The north
row's read edges on the routing grid and the thinner grid (Power grid) took
the overflow to 5,541 and 5,656 (run 048), but 131 (base) and 141
(revision B) signal nets still have global-route guides inside a macro
(181 and 184 in run 042; plane 1's alpha and CLUT write data over CLUT 0
among them), where the tiles have no capacity below met5, and the tiles over
the CLUTs and the north row hold about two thirds of the overflow.

Most of those nets were band nets between the west part and the strip that
had found the strip full: a net-by-net reading of run 048's route of
revision B found them cutting across CLUT 0 or running up into the north
row and back, and only 28 of the 174 nets between the band and the north
edge channel crossing the north row. Buffers at the channel feet for the
latter (run 049, not kept) raised the overflow. The east column of 110 um
(above) moved the CLUT column 100 um east: the nets across its west edge
after the tree went from 504 to 420 (revision B) and from 510 to 497 (base),
the global wire length fell by 7.5% and 4.7%, and the overflow over the
macros by 86% and 81%, to 54 (revision B) and 72 (base) signal nets with
guides inside a macro (runs 049 and 050).

The nets that must climb from the band to the north edge channel (161 in run
057's revision B after the tree, most of them the AXI channel's port nets
behind their buffers) have only the riser, the AXI channel, the row gap and
the row end, about 106 um in all, and no layer crosses a macro vertically:
the SRAMs block met1 to met4 and met5 runs horizontally. Until run 059 the
global route derated met2 by 35% everywhere, also in these openings, which
have no cells and whose tracks this table counts in full; a net that found
them full ran straight over the macro (five nets took about 250 of the
overflow over the first north macro of run 057's revision B). The global
route now derates met2, like met1, over the rows only, and keeps the derate
off the tiles that a row area shares with a macro, where a region
adjustment had wrapped the tiles' capacity: the first global route of run
057's trees went from 1,555 to 1,103 overflow (base) and from 961 to 652
(revision B), the overflow over the macros halved (base) and cut by almost
three quarters (revision B), and the rest lies in the strip above the CLUTs,
the band west of them and the channel under them (run 059). Driver rows
kept only over the write pins (run 058) moved the AXI port buffers further
from the channel and tripled the overflow, so the driver rows stay as they
are.

In revision B a macro row has 2,155.56 - 3 x 683.10 = 106.26 um of free
width (run 030), which holds the riser, the AXI channel, the row gap and the
east row end (the east end taking what is left, at least 6.44 um). The
column widths were derived together and checked against that width before the
macro positions were fixed (flow/scripts/floorplan_plan.tcl stops where the
east end falls below its budget). Every channel or gap narrower than 100 um is
routing only: flow/scripts/tapcell.tcl cuts its rows and flow/scripts/macros.tcl
puts a hard placement blockage over it. Three exceptions hold cells. Each edge
channel keeps two driver rows beside its macro row, 30 um clear of the AXI
channel, for the cells that drive the SRAMs' write edges and flanks, so that
every SRAM input is driven from beside its pin at the 0.15 ns limit; the
channel's routing budget above counts the 19.04 um beyond them. The capture
rows under the CLUTs hold the capture registers of the covered south macros
and the drivers of those macros' inputs. A hole in the north edge channel
under the ``clk_core`` pin holds the trunk's first buffer. The driver rows and
the capture rows are blocked for the placer until global placement ends, and
then opened for legalization and repair.

Read path and placement
^^^^^^^^^^^^^^^^^^^^^^^

Every SRAM gives its read data after the falling edge, so
flow/scripts/read_path.tcl places each capture register on one of the three
rows beyond the macro's read edge, beside its ``dout1`` pin, before global
placement, and holds it there until global placement ends. The capture rows
under the CLUTs are blocked for the placer until then, so that they hold only
those registers. The placer spreads the cells to a target density of 0.60 in
the base and 0.65 in revision B, a little above the band's mean before the
tree. The cell-density check (scripts/cell_density.tcl) reads every 100 um
square of the band after the tree and repair, against a cap of 62% in the
base and 66% in revision B. The band's area free for cells, less the CLUTs,
the CLUT channel and the macro halos, is about 0.72 mm2 in revision B and
0.77 mm2 in the base, so 0.464 mm2 of cells and the 0.06 mm2 budgeted for the
tree, repair and taps fill it to about 72% and 68% on average, above both caps
(run 030 measured 70.9% and 67.1%). Run 033's tree, with its gate clones and
their buffers, spends about 17,000 um2 more than run 031's and brings the
band to 75.7% and 72.1% after the tree and repair.

Power grid
----------

The grid has met1 rails, met4 vertical straps and met5 horizontal straps. The
macros' own met4 supply pins are joined by met5 straps that cross them. The
block is fed from a ring at its boundary, where the SoC's grid joins it, and
those joints are the sources of the static IR-drop analysis. The drop limit is
3% of the supply per rail, with 6 mW taken for each active SRAM. In a
hierarchy that 3% is the block's share, and the SoC grid's drop comes on top.

The straps are sized from the routing they take as well as from the drop. A
VSS and a VDD strap share each pitch: on met4 3.2 um wide at a pitch of
108.56 um, half a pitch apart, and on met5 3.2 um wide at a pitch of 54.4 um
as a pair 6.8 um apart, with a met1-to-met4 via stack wherever a met4 strap
crosses a rail. The first grid had a 1.6 um strap of one net or the other
every 13.6 um on both layers; sign-off measured 1.33% and 1.58% drop on it
(run 042), half the limit, while the straps and the via stacks under the met4
straps took met2 to met5 tracks that the band lacks. Rebuilt on run 042's
revision B after the tree, a grid with the present strap counts and widths
took global-route overflow from 9,037 to 5,983 for an estimated 13% more drop
(run 044). The same metal in fewer, wider straps keeps most of the drop and
frees the tracks, on met5 above all, the only layer that crosses the macros.
The rows of the clock hole in the north edge channel are too short for a
regular met4 strap of each net to cross them, so the grid gives them met4
straps of their own, and one met5 pair runs along the middle of that channel
to join both (run 047). North-edge pins on met4 keep clear of the straps of
both nets and of the clock hole.

Targets
-------

=============================== ============================ =================
Target                          Limit                        Measured by
=============================== ============================ =================
Setup and hold, every mode      no negative slack            sign-off
Core clock insertion delay      3.5 ns at most               own script
Core clock skew                 0.6 ns at most               own script
Standard-cell idle power        15% of full load at most     own script
Static IR drop                  3% per rail                  sign-off
Starting utilization            42% base, 47% revision B     floorplan check
Lost pixels at full load        0                            testbench
=============================== ============================ =================

Idle means both planes off, with the background and the timing running. Full
load means both planes blending 1,280 pixels at 8 bits per pixel. The
testbench's ``idle`` and ``workload`` runs give the activity for each.
