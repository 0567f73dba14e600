Misty-DC verification
=====================

The self-checking top-level testbench is ``tb/misty_dc_tb.sv``, module
``misty_dc_tb``. It holds one instance ``dut`` of ``misty_dc`` at the default
``DECODE_WIDTH`` and drives it only through its ports. It is written from the
interface specification, and it judges the output against frames that the
reference model computes for each test case.

Structure
---------

The bench runs one test case per run, chosen with ``+test=NAME``. It reads
``tests/cases/NAME/`` (``+cases=FOLDER`` points it at another folder) and
contains the following parts.

================== ================================================================
Part               Function
================== ================================================================
Clocks and resets  ``clk_core`` at ``+period_ns`` (12.5 ns by default), ``clk_apb``
                   at 20 ns and ``clk_pix`` at 13.468 ns, each started at a random
                   phase. All three resets are asserted at start and released at
                   unrelated times.
APB master         One access at a time, SETUP placed 1 ns after a ``clk_apb``
                   edge. A master in reset starts no access and abandons the one in
                   progress when ``rst_apb_n`` falls. PREADY has a watchdog of 200
                   cycles.
AXI fabric         A memory of 65,536 words from ``memory.hex``. Addresses are
                   accepted with ``axi_arready`` low at random. The first beat of a
                   burst arrives between seven eighths of the programmed latency
                   and the latency itself (96 cycles by default). The beats of one
                   ARID stay in order, the ARIDs are interleaved at random and
                   later beats have random gaps. At most the granted number of
                   beats (400 by default) is returned in each 720p line period.
                   The fabric is reset with ``rst_core_n``. With
                   ``+address_window=N`` it holds a pixel burst's address until
                   N core cycles before each line event, takes a list burst's
                   address in the next cycle and returns beats without gaps.
Program            The operations of ``program.hex``, run in order (table below).
Video monitor      Detects frame starts, locks a reference of the programmed
                   timing at each frame start, and compares active pixels with
                   ``expected.hex``.
================== ================================================================

A frame start is the first rising edge of ``pix_de`` after a ``pix_vsync``
pulse of the running timing, so a reset of the pixel domain or a write of
TG_CTRL clears a pulse seen before it. At a frame start the monitor takes the
timing registers that the bench wrote and predicts ``pix_de``, ``pix_hsync``
and ``pix_vsync`` for every following pixel clock. A reset of the pixel
domain or a write that can restart the timing drops the reference until the
next frame start. A reset of the core domain does not.

A compared frame uses TG_VACTIVE x 1,280 words of ``expected.hex``. A checked
pixel that differs is a lost pixel. A frame that a reset of the pixel domain
or a timing write of the program cuts short is compared again, from the start
of the expected frame, at the next frame start. The run prints each compared
frame with its lost pixels as it goes, and the ``workload`` run prints
``FIGURE lost_pixels N``.

Program operations
------------------

Operations 0 to 9 belong to the test case format of the reference model's
generator. Note that RESET returns at once. Its pulse starts after the delay
and runs beside the following operations, so that they can meet it in
progress. The bench adds the operations from 16 on, which the model skips.
Each of them leaves the design as the program configured it: after its
resets, the bench writes back every register that the program set (timing
registers with RUN cleared, then the core registers, CTRL last) and waits
past the next frame event. A bench operation first waits for the frame
comparisons in progress to finish.

=== ================== =============================================================
Op  Name               Fields and action
=== ================== =============================================================
16  RESET_RESTORE      a[2:0] reset mask, b length in ns (at least 80), c delay in
                       ps. Pulses the resets, then restores the configuration.
17  RESET_AT           a[2:0] mask, a[31:8] offset in ps; b[3:0] anchor, b[31:16]
                       length in ns (0 for 80); c anchor position. Anchor 0 is the
                       pixel position at the pins, c[15:0] h and c[31:16] v. Anchor
                       1 is an APB write of the register at c[11:0] with its current
                       value, and the offset counts from its SETUP. Anchor 2 is the
                       same write to a timing register with RUN cleared first.
                       Restores the configuration afterwards.
18  RESET_SWEEP        As RESET_AT with the minimum length, repeated b[15:8] times
                       from an offset of b[31:16] ns in steps of a[31:8] ps. After
                       each step the next frame is compared with the next expected
                       frame, which stays in place for the following CHECK_FRAMES.
19  RESET_RANDOM       a[2:0] mask, b count. Each pulse, at the minimum length,
                       starts at a random time within one frame, and the next frame
                       is compared as in RESET_SWEEP.
20  ACCESS_AFTER_RESET a[2:0] mask, b cycle N (1 to 3), c register offset. Pulses
                       the resets at the minimum length and places the SETUP of a
                       write N ``clk_apb`` cycles after they end, then reads it back.
                       A second pulse is followed by a read in cycle N. A core or
                       timing register in the mask may refuse with PSLVERR while its
                       domain leaves reset, and the access is then repeated.
21  REGISTER_CHECK     a[0] every register against its reset or written value, a[1]
                       write and read back of every read-write register, a[2] the
                       PSLVERR cases, a[3] IRQ_STATUS write-one-to-clear and
                       ``irq``, a[4] clears of the FRAME bit swept across the frame
                       event.
22  ACCESS_IN_RESET    a[2:0] mask of core and pixel resets, held while ID,
                       BACKGROUND and TG_CTRL are accessed, then released.
23  BUS_ERROR          Beats from byte addresses in [a, b) return RRESP SLVERR.
                       a = b turns this off.
=== ================== =============================================================

Runs
----

Every run is listed in ``design.json`` and built by sign-off with
``--binary --timing``. Sign-off adds ``+period_ns=12.5``.

============ =======================================================================
Run          Content
============ =======================================================================
workload     Both planes at full load, three frames, ``FIGURE lost_pixels``
idle         Both planes off, background and timing running
formats      Every pixel format, windows and plane alpha
ramp         Per-line palette and plane-alpha ramps on both planes
cutoff       Planes that overrun their slot budgets
restart      Plane 1 switched off for a frame and on again
reset_core   ``rst_core_n`` alone in mid-traffic, then an access after it
reset_apb    ``rst_apb_n`` alone, accesses in the cycles after it ends
reset_pix    ``rst_pix_n`` alone, also at active pixel 600, and swept across
             timing-register accesses
reset_all    The three resets together in mid-traffic
registers    Reset values, read and write, PSLVERR cases, W1C and ``irq``
crossings    Resets at the minimum length swept over the cycles of a transfer
============ =======================================================================

The ``workload`` run holds the fabric to the read latency that the interface
specification assumes: the first beat of every burst arrives within 96 core
cycles of its address, and 400 beats are granted per 720p line. In run 028 it
printed ``FIGURE lost_pixels 0``, with 30,720 pixels of three frames compared.

To build and run the bench without sign-off, compile the RTL of
``design.json`` with the kit's SRAM models, with ``VERBOSE`` set to 0 in a
copy outside the repository, and the kit's cell models for the clock gate:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module misty_dc_tb \
     -o bench SRAM_MODELS -v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
     -v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v RTL tb/misty_dc_tb.sv
   obj_dir/bench +test=workload +period_ns=12.5

Decode widths
^^^^^^^^^^^^^

The bench builds the design at another ``DECODE_WIDTH`` when you define
``BENCH_DECODE_WIDTH`` (``-DBENCH_DECODE_WIDTH=4``). ``make bench-widths``
(``scripts/bench_widths.sh``) builds it at widths 2, 3 and 4 with the
options above and runs the cases below at each width, together with
``formats`` and ``cutoff``. ``WIDTHS`` selects other widths. The target is
part of ``make ci``. The two cases are not in ``design.json``, which already
lists twelve runs, the most that sign-off takes.

============= ======================= =============================================
Run           Plusargs                Content
============= ======================= =============================================
cutoff_decode ``+test=cutoff_decode`` Plane 0's pixel requester has one slot-table
                                      entry (25 beats) and the fabric a latency of
                                      8 cycles. Each line is 1,280 pixels wide and
                                      longer than the budget, one line per format
                                      (DYUV, RLE8 of short runs, PAL8, PAL4, PAL2,
                                      RLE8 of one-pixel runs). Every pixel of the
                                      fetched words must show, the background after
                                      them, and P0_CUTOFF must be set.
rle_rate      ``+test=rle_rate``      RLE8 line of 1,280 one-pixel codes in 320
              ``+address_window=N``   words with a pixel budget of 375 beats. Every
                                      line must be complete and P0_LATE clear. N is
                                      750 at width 2, 500 at width 3 and 400 at
                                      width 4.
============= ======================= =============================================

The address window ends where the pins show h = 1264, the earliest position
at which the line event can reach the core. The event follows within about
40 core cycles, so the decoder has at least N cycles from the window's start.
At width 4 a line decodes in 320 cycles.

Checks
------

Every check is an assertion in the bench. A failed one prints ``ERROR`` with
the time, the bench stops after 20 of them, and the run ends with
``BENCH FAIL``. A run also fails on lost pixels, on a missing case file, on an
expected frame that was never compared and on its global watchdog (10 ms of
simulated time, ``+watchdog_us`` to change it). Every wait of the program has
its own watchdog.

=================== ================================================================
Port                Rule
=================== ================================================================
AXI                 ``axi_arvalid`` is held until ``axi_arready``, with ARID,
                    address and length stable. No burst crosses 4 KB, and a list
                    burst has at most 8 beats. The beats in flight of one ARID that
                    were issued since the last line event fit its return buffer,
                    and all its beats in flight fit twice the buffer. A burst
                    belongs to the line in which its address first appears.
                    ``axi_arvalid`` and ``axi_rready`` are low in reset, and
                    ``axi_rready`` is high from the sixth cycle after it. A
                    pixel beat (ARID 1 or 3) reads only words that the case's
                    ``memory.hex`` places, because a line's pixels never lie
                    past them.
APB                 ``apb_pready`` is low in reset, and ``apb_pslverr`` is high only
                    with ``apb_pready``. An access takes at least three ACCESS
                    cycles unless it is refused while the core is in reset. A read
                    with PSLVERR returns 0. Away from resets, PSLVERR is exactly as
                    the register map, the run bit and the resets give it. A
                    timing-register access during which ``rst_pix_n`` falls more
                    than two cycles before PREADY rises ends with PSLVERR.
Registers           Values read as the program expects, and reset values and field
                    masks as the interface specification gives them.
``irq``             Low in reset and from the seventh cycle after IRQ_ENABLE is
                    written 0 or reset. High within six cycles of a read of
                    IRQ_STATUS that shows an enabled bit.
Video               Reset levels during ``rst_pix_n``, and ``pix_data`` blank while
                    ``pix_de`` is 0. ``pix_de`` is high for 1,280 clocks per line.
                    ``pix_de``, ``pix_hsync`` and ``pix_vsync`` follow the
                    programmed timing from each frame start, and the pixels match
                    the expected frames.
STATUS              A plane whose clock is shown stopped has no beat in flight.
Every output        Known once reset has acted.
=================== ================================================================

Before its program, the ``reset_pix`` run sweeps the fall of ``rst_pix_n``
across a write of 5 to TG_VACTIVE and a read of TG_VTOTAL, each with RUN
cleared and TG_VTOTAL set to 0x123 first. SETUP starts 1 ns after a
``clk_apb`` edge, and the reset falls 0 to 260 ns after it in steps of 2 ns
and is held 80 ns. An access during which the reset falls more than two
cycles before PREADY rises must end with PSLVERR and read data 0. Two cycles
are the bridge's synchronizer of ``rst_pix_n`` in a simulation, which has no
metastability, and the interface specification allows three. A later fall
may end either way, but a read that ends OKAY must return 0x123 and one with
PSLVERR must return 0. The run prints each access with its outcome. On a
bridge that learns of ``rst_pix_n`` only through the core, 12 of the 262
accesses fail: falls 142 to 156 ns after SETUP, 43 to 57 ns before PREADY,
come after the core's acknowledge and end OKAY. On the RTL now, 209 accesses
end with PSLVERR and 53 OKAY, and every fall that ends OKAY comes less than
two cycles before PREADY or after it.

The bench sees only the ports. The internal checks that the design review
asks for (the CLUT write window of DR-4 and empty return buffers at each
restart for DR-1) are therefore covered by the frames that follow, not by
assertions of the bench. The clear of IRQ_STATUS in the same core cycle as the
frame event is not visible at the ports either. The sweep of a[4] in
REGISTER_CHECK only checks that the FRAME bit reads set for every clear before
the event and clear after it, with a single change between.

Assertions in the RTL
---------------------

The RTL holds the assertions of the clock-gating rule (specification, Clock
gating and the clock tree): while a plane's gate enable is low, no bank on the
ungated core clock is written and no SRAM port of the plane is selected. They
are immediate assertions in blocks of ``clk_core``, checked once the core
reset has ended, so every bench run evaluates them. A failure stops the run
with Verilator's ``Assertion failed`` and the run fails. Synthesis removes
them.

=============================== =================== ===============================
Assertion (P is the plane)      Module              Enable that must be low while
                                                    the plane's gate enable is low
=============================== =================== ===============================
``return_bufferP_write_gated``  ``misty_dc``        the arbiter's write valid of the
                                                    plane's two return buffers
``line_bufferP_write_gated``    ``misty_dc``        the decoder's write enable, which
                                                    selects the line-buffer SRAMs'
                                                    write ports
``line_bufferP_read_gated``     ``misty_dc``        the mixer's read enable, which
                                                    selects their read ports
``queue_write_gated``           ``mdc_clut``        the write of a CLUT queue word
``table_write_gated``           ``mdc_clut``        the CLUT SRAM's write chip select,
                                                    against the gate enable of the
                                                    cycle before
``table_read_gated``            ``mdc_clut``        the CLUT SRAM's read chip select
``list_state_gated``            ``mdc_dlp``         the loads of the list processor's
                                                    banks on the ungated clock
``decode_state_gated``          ``mdc_decoder``     the loads of the decoder's banks
                                                    on the ungated clock
``plane_state_gated``           ``mdc_mixer_plane`` the loads of the line state and
                                                    pixel index
=============================== =================== ===============================

The return-buffer, line-buffer and CLUT read assertions check the arbiter,
the decoder and the mixer, which drive those enables without reference to the
gate. The others check banks whose loads the RTL takes with the gate enable,
and hold that qualification in place.

Each assertion was seen to fail once. A copy of the RTL outside the
repository was given twelve faults, each switched on by its own plusarg, and
built as above. Nine of them force an enable high at a line or frame event,
which comes while both planes are off in the ``idle`` run, and three leave the
gate enable out of a bank's load. With no fault on, the ``idle`` run passed,
and with each fault on, the run stopped at the first line or frame event after
reset:

=============================== ======================================= ======= ===================
Assertion                       Fault in the copy                       Run     Failed at
=============================== ======================================= ======= ===================
``return_buffer0_write_gated``  plane 0 pixel buffer's write valid      idle    19,601 ns
                                also set by the line event
``return_buffer1_write_gated``  plane 1 list buffer's write valid also  idle    197,376 ns
                                set by the frame event
``line_buffer0_write_gated``    decoder 0's write enable also set by    idle    19,601 ns
                                the line event
``line_buffer1_write_gated``    decoder 1's, the same                   idle    19,601 ns
``line_buffer0_read_gated``     mixer's plane 0 read enable also set    idle    19,601 ns
                                by the line event
``line_buffer1_read_gated``     plane 1's, the same                     idle    19,601 ns
``queue_write_gated``           queue word write also set by the line   idle    19,601 ns
                                event (``u_clut1``)
``table_write_gated``           table write enable also set by the      idle    20,142 ns
                                line event (both CLUTs; its form
                                against the gate enable of the cycle
                                before, run again without and with
                                the fault)
``table_read_gated``            CLUT 0's read chip select also set by   idle    19,601 ns
                                the line event
``plane_state_gated``           gate enable left out of the line        idle    19,601 ns
                                state's load (``u_plane0``)
``list_state_gated``            gate enable left out of the line        idle    19,601 ns
                                number's load (``u_dlp0``)
``decode_state_gated``          gate enable left out of the counts'     idle    19,601 ns
                                load (``u_decoder0``)
=============================== ======================================= ======= ===================

One line of the output, for ``list_state_gated``::

   [19601000] %Error: mdc_dlp.v:347: Assertion failed in misty_dc_tb.dut.u_dlp0.list_state_gated: 'assert' failed.

A first fault for ``return_buffer1_write_gated``, plane 0's beats written to
plane 1's buffers by a swapped ARID decode, did not reach the assertion in the
``restart`` run. It failed that run on lost pixels and on STATUS, whose
plane 1 clock bit stayed set, because the swapped beats kept plane 1's drain
from ending, so its gate never closed.

The reset X-check (``make xcheck``) runs the design in Icarus Verilog from an
unknown state for its first 200 ns, before any reset, and Icarus prints these
assertions as failed on the unknown enables there. The X-check judges its five
steps, which start with the first reset, and passes.

Reset X-check
-------------

``make xcheck`` (``scripts/reset_xcheck.sh`` with the bench
``tests/reset_xcheck_tb.v``) simulates the RTL in Icarus Verilog, where every
register and SRAM word starts unknown. It runs five steps: all three resets
from power-up, ``rst_core_n``, ``rst_apb_n`` and ``rst_pix_n`` alone, and all
three together, each pulsed for 80 ns. After each release it waits eight
``clk_apb`` cycles, then configures a frame of four lines with two active
(TG_HTOTAL 1,650), both planes on with lists that hold only NOP commands, and
BACKGROUND 0x2A5F3C, and watches the ports until 120 us after the release. A
step fails on an unknown ``axi_arvalid``, ``axi_rready``, ``apb_pready``,
``apb_pslverr``, ``irq``, ``pix_hsync``, ``pix_vsync`` or ``pix_de``, on
unknown AR fields while ``axi_arvalid`` is high, on ``pix_data`` other than
BLANK while ``pix_de`` is low, on an active pixel that is neither the
background nor BLANK, on an APB access without PREADY, and when fewer than
1,280 active pixels, one whole line, show the background. The timing
generator locks at the second frame start after the configuration, so a step
shows the first line of that frame and part of its second before the next
reset; on the current RTL the five steps show 1,805 to 1,818 background
pixels each.

The line is required because an unknown value inside the design need not
reach the ports as an unknown: the timing generator's ``if`` on an unknown
FIFO head takes its ``else`` branch, so the generator never locks and drives
BLANK with ``pix_de`` running, all known values. ``make xcheck-bad`` (in CI)
copies the RTL with one fault, the reset of the output FIFO's binary read
pointer (``read_binary``) left out, so the pointer stays unknown, and
requires the X-check to fail on it and to name the missing line: there every
step shows no background pixel.

The same fault passes the bench (``make bench``, 17 of 17 items, run on a
copy of the RTL with the fault). Verilator starts every register at a random
known value, and after a reset the read pointer keeps a stale known value.
By the RTL, the read side then takes entries from the stale position until
its pointer meets the write pointer, at most 64 reads, after which the FIFO
runs as it should. In every bench case this ends before the first frame that
the bench compares after the reset (the run passes); no case holds a reset
after which a frame is shown before it ends. The X-check is the test that
shows this fault.

Mutant survivors
----------------

Sign-off draws mutants over the RTL and the bench must fail on each. The
first draw left seven survivors. Three now fail the bench: a core-side APB
handshake that ``rst_apb_n`` no longer resets (``reset_apb`` writes and reads
across an APB reset), a plane 0 LATE bit that the list processor never sets
(``cutoff`` and ``ramp`` read IRQ_STATUS after a line that is certainly late),
and a plane 1 CLUT write queue that ignores the slot order (``ramp`` switches
plane 0 to long CLUT loads so that plane 1's writes queue behind them).

Run 028's draw, on the RTL with the ungated banks, left two new survivors.
One now fails the bench: bit 6 of plane 1's RLE beat count stuck at 1, which
fetches 64 more beats for an RLE line. Each of plane 1's RLE lines in
``formats`` ends its words with the code that passes its width, so the
decoder dropped the extra words, and the fabric now fails a pixel beat from a
word that the case does not place.

On the RTL with the link reset synchronizers the draw catches 28 of 30
mutants (one more proved equivalent, one set aside) and 17 of 20 control
mutants (one more proved equivalent). Its survivors are the five below; the
APB link synchronizer's bypass, a survivor of earlier draws, is no longer
drawn.

Five remain, and no test at the ports can show them:

================================ ==============================================
Survivor                         Reason
================================ ==============================================
``u_decoder1.active`` stuck at 1 Equivalent. ``active`` is low only after a
                                 reset or a line event, which also clear the
                                 pixels left, so the decoder is idle either
                                 way. An SBY k-induction proof (smtbmc, z3)
                                 of that invariant passed at widths 1 and 2.
``u_dlp1.list_open`` stuck at 1  Equivalent. It differs only while the list
                                 processor is idle or ended, when its list
                                 buffer is empty or no longer read.
``u_dlp0.list_open`` inverted    Not decided by the specification. While the
                                 processor waits at a WAIT it leaves one more
                                 word in the buffer, which shifts a list burst
                                 only when one beat of budget is left.
``u_regs.timing_waiting`` stuck  Equivalent at the ports. ``tg_done`` pulses
at 1 in ``timing_finish``        only after a timing request that the core
                                 sent, so the access state is still waiting
                                 for it unless ``rst_apb_n`` has cleared the
                                 access. The pulse then writes the acknowledge
                                 fields while no acknowledge is pending, and
                                 the next answer writes them again before its
                                 toggle.
``u_plane0_gate`` GATE at 1      Equivalent at the ports. Plane 0's clock then
                                 runs while the plane is off, which costs only
                                 power: the plane's units do nothing while it is
                                 off, the frame event that switches it on
                                 restarts them, and its banks on the ungated
                                 clock still load only with the gate enable.
================================ ==============================================

Reset-domain check
------------------

A reset of one domain must change a register that it does not reset only at
an edge of that register's clock, and no simulation shows a violation. ``make
reset-domains`` (``scripts/reset_domains.sh``) therefore reads the RTL of
``design.json`` with Yosys (``read_slang``), flattens it with ``scan_mode``
tied to 0 and checks its structure. For each flip-flop it finds the reset
ports whose fall changes the flip-flop at once, by tracing its asynchronous
reset through logic and through the flip-flops that drive it. It then takes
every flip-flop with an asynchronous reset, and every flip-flop of the same
clock (clock gates traced to their port) in the combinational cone of its
data and enable inputs. A source that a port outside the destination's own
ports clears can change in mid-cycle while the destination keeps clocking.
The check lists each such destination, grouped by clock and reset, and
fails. It also fails when Yosys stops, on a latch or a cell without pin
directions, and when it finds no register with a reset.

The CLUTs keep their content through every reset, so the check also judges
the write pins of the two CLUT SRAM macros (``csb0``, ``web0``, ``addr0``,
``wmask0``, ``din0``): no flip-flop in a pin's combinational cone may be
cleared by a reset port without an edge, and no reset port may reach a pin
without a flip-flop. For the address, mask and data pins it also takes the
flip-flops whose outputs reach those registers' inputs, through the
asynchronous read ports of inferred memories, and fails on any that a reset
port clears without an edge: the registers then hold a whole entry after the
edge at which a reset falls. The enable is one bit, and it either writes
that entry or nothing. A core reset therefore changes a CLUT's write pins
only at an edge of ``clk_core``. The check fails when a listed macro or pin
is missing and on a clocked memory read in a traced cone.

It does not judge other flip-flops without a reset, the 26 memories that
Yosys infers, the line buffers' SRAM macros, whose content is not kept
through a core reset, nor crossings between clocks, which sign-off's
crossings check covers.

================================ ===========================================================
RTL                              Result
================================ ===========================================================
Before the link reset            FAIL: 1,684 bits in 163 register cells. ``rst_pix_n``
synchronizers                    under 132 core registers (1,335 bits: the CLUT queue's
                                 ``queue_read`` and ``ram_write_enable``, and every consumer
                                 of the event receiver) and under the core's APB
                                 acknowledge (4), ``rst_core_n`` under the 10 timing
                                 registers and ``pix_data`` (107 bits) and under the
                                 bridge's response (4), ``rst_apb_n`` under the core
                                 registers (7) and the timing request (5)
Before the CLUT write-pin mend   FAIL: 12 write-pin sources in both CLUTs. ``csb0`` from
                                 ``ram_write_enable`` and ``plane_clock_enable``,
                                 ``addr0`` and ``din0`` from ``ram_write_address`` and
                                 ``ram_write_data``, all cleared at once by
                                 ``rst_core_n``, and those registers fed from
                                 ``queue_read``, which the same reset cleared
Now                              PASS: 2,044 bits with a reset checked, both CLUT
                                 macros' write pins judged
================================ ===========================================================

``make reset-domains-bad`` makes four bad copies of the RTL with
``tests/cases/reset_domains_bad.tcl`` and fails unless the check fails on
each and names the registers that the fault reaches:

================ ============================================= ==========================
Case             Fault in the copy                             The check must name
================ ============================================= ==========================
async_link       every link reset asserts at once on either    ``u_clut0.queue_read``,
                 reset, as ``mdc_reset_sync`` does             ``u_timing_gen.v_active``
event_receiver   ``rst_pix_n`` also clears the core's event    ``slot_table``
                 receiver and timing link at once
clut_write_reset ``rst_core_n`` clears CLUT 0's write          ``u_clut0.u_ram.u_macro``
                 address register at once again                ``.addr0``
unreadable       a statement of ``mdc_clut`` cut short         the Yosys stop
================ ============================================= ==========================

Both targets run in ``make ci``, and ``make own-checks`` runs
``reset-domains``.

Own layout checks
-----------------

Sign-off does not measure some of the specification's layout targets, so the
project's own OpenROAD scripts do. Each reads the saved databases of one
revision (``REVISION=base`` or ``b``), prints its figures as it runs and
exits with an error on any miss or on an input that it cannot read. ``make
own-checks`` runs them on both revisions after the whole sign-off, whose
extracted parasitics the clock checks read
(``build/signoff/LEVEL/parasitics/CORNER.spef``). Each check has a target
that builds a bad input from a good database and fails unless the check
fails on it.

================== ================= ========================== ==========================================
Check              Target            Limit                      Bad input
================== ================= ========================== ==========================================
Floorplan          ``flow-check``    starting utilization 42%   ``flow-check-bad`` moves ``clk_core`` to
                                     (base) or 47% (B), within  the south edge, turns a south macro to R0
                                     one row or one site        and moves a capture register into the band
Cell density       ``density``       62% (base) or 66% (B) in   ``density-bad`` stacks 10,000 um2 of cells
                                     every square of the band   into one square, which the check must name
Clock insertion    ``flow-clock``    3.5 ns insertion and       ``flow-clock-bad`` judges the same
                                     0.6 ns skew at             database against a 1 ns insertion limit
                                     ss_100C_1v60, both modes
Clock slew         ``clock-slew``    the SDC's clock-path       ``clock-slew-bad`` makes every clock
                                     limit at every clock pin,  buffer in front of an SRAM clock pin a
                                     corner and mode            clkbuf_1, and the check must report those
                                                                pins
================== ================= ========================== ==========================================

Starting utilization is the standard-cell area of the netlist that enters
placement, after scan replacement and before any placement buffering, over
the core area less the macros. The floorplan check reads it from the
floorplan stage's database (``2_1_floorplan.odb``) beside the placed one.
The base core has a fixed width and a height in whole rows of 2.72 um, and
revision B's width is a whole number of 0.46 um sites, so the check allows
the change in utilization that one row (base) or one site column (B) makes
on the core being checked. It prints sign-off's utilisation figure (cells,
taps and macros over the core) beside it.

The density check divides the band between the north and south macro rows
into 100 um squares from its south-west corner. Each square's figure is the
area of every standard cell in it (logic, buffers, taps, clock cells and
antenna diodes, but not fill or decap) over its area in placement rows less
macros, halos and hard placement blockages. A square with less than a fifth
of its area free is shown in the map but judged only if at least 2,000 um2 of
it are free. ``DENSITY_STAGE`` selects the database (``4_cts`` by default),
and ``make own-checks`` checks ``4_cts`` and ``6_final``.

The clock checks run one OpenROAD session for each corner (ss_100C_1v60,
tt_025C_1v80, ff_n40C_1v95) and mode (``func``, ``shift``). The insertion
check lists the five latest and five earliest core-clock sinks, SRAM clock
pins included, and judges only the slow corner with the SDC's late derate.
The slew check reads the slew at every pin of every clock network (ports,
buffers, inverters, clock gates, muxes, lockup latches and every clock sink)
and compares it with the clock-path limit that the SDC sets with
``set_max_transition -clock_path``. It fails when the SDC sets no such limit
for a clock, which is the case for the committed constraints at present, and
``clock-slew-bad`` then fails as well, because the check stops before it
measures.
Figures at the SRAM clock pins rest on the SRAMs' typical-only views and are
estimates.
