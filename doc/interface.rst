Misty-DC interface
==================

Misty-DC reads two graphics planes from memory under the control of per-line
display lists, decodes them into line buffers, blends them over a background
color and sends 24-bit YCbCr with syncs to the video encoder. This document
gives what is seen at the ports and in the registers. It is the reference for
the testbench and the reference model, so every rule that they check is stated
here once.

Ports
-----

The top module is ``misty_dc``. Its only parameter is ``DECODE_WIDTH``, the
number of pixels that each plane's decoder writes per cycle (1 to 4).

=============== ===== ========= =========== =========================================
Port            Dir   Width     Clock       Function
=============== ===== ========= =========== =========================================
clk_core        in    1                     Core clock, 80 MHz
rst_core_n      in    1         async       Core reset, also the AXI ARESETn
axi_arid        out   2         clk_core    Requester number (table below)
axi_araddr      out   [31:3]    clk_core    Burst start address, 8-byte aligned
axi_arlen       out   [3:0]     clk_core    Beats minus one (1 to 16 beats)
axi_arvalid     out   1         clk_core    Address valid
axi_arready     in    1         clk_core    Address accepted
axi_rid         in    2         clk_core    Requester number of the beat
axi_rdata       in    64        clk_core    Read data
axi_rresp       in    2         clk_core    Response, 0 is OKAY
axi_rlast       in    1         clk_core    Last beat of a burst
axi_rvalid      in    1         clk_core    Beat valid
axi_rready      out   1         clk_core    Low in reset, then high
clk_apb         in    1                     Register clock, 50 MHz
rst_apb_n       in    1         async       APB reset
apb_psel        in    1         clk_apb     APB3 select
apb_penable     in    1         clk_apb     APB3 enable
apb_pwrite      in    1         clk_apb     APB3 write
apb_paddr       in    [11:2]    clk_apb     Word address
apb_pwdata      in    32        clk_apb     Write data
apb_prdata      out   32        clk_apb     Read data
apb_pready      out   1         clk_apb     Ready, low while in reset
apb_pslverr     out   1         clk_apb     Error response
irq             out   1         clk_apb     Interrupt, active high, from a register
clk_pix         in    1                     Pixel clock, 74.25 MHz
rst_pix_n       in    1         async       Pixel reset
pix_data        out   [23:0]    clk_pix     Y [23:16], Cb [15:8], Cr [7:0]
pix_hsync       out   1         clk_pix     Horizontal sync, polarity from TG_CTRL
pix_vsync       out   1         clk_pix     Vertical sync, polarity from TG_CTRL
pix_de          out   1         clk_pix     Data enable, high for active pixels
scan_in         in    [7:0]     test        Scan chain inputs
scan_out        out   [7:0]     test        Scan chain outputs
scan_en         in    1         test        Scan shift enable
scan_mode       in    1         test        Test mode, 0 in functional use
=============== ===== ========= =========== =========================================

The AXI fields that never change are not ports. The fabric must take
ARSIZE as 3 (8 bytes), ARBURST as INCR, ARLEN[7:4] as 0, ARADDR[2:0] as 0,
ARCACHE as 0 and ARPROT as 0.

The CLUTs are not reset, so their content after a reset is what was last
written, or unknown after power-up. A core reset that cuts a CLUT load short
leaves each entry with its old or its new value. The line buffers are not
reset either, and their content after a core reset is not defined.

The three clocks are mutually asynchronous. ``scan_mode`` and ``scan_en``
must be 0 in functional use, and ``scan_in`` is then ignored.

Resets
------

Each reset is asserted asynchronously in its own domain. The other domains
that it reaches sample it, so that there it is asserted two edges of their
clock after it falls. It is released synchronously in every domain. A reset
must be held low for at least 4 periods of the slowest of the three clocks
(80 ns with the functional clocks), and every clock must run while it is
low. The resets can be asserted in any order and at any time.

================ ==================================================================
Reset            Effect
================ ==================================================================
``rst_core_n``   Resets the core domain: registers, fetch arbiter, list processors,
                 decoders and mixer. Both planes are off afterwards. Flushes the
                 output FIFO. An APB access in progress ends with PSLVERR, and
                 every register access while the core is in reset ends with
                 PSLVERR. The video timing keeps running, and the outputs show
                 blank pixels until the core supplies lines again at the next
                 frame. ``axi_arvalid`` and ``axi_rready`` are low during reset.
``rst_apb_n``    Resets the APB bridge and ``irq``. An access in progress is
                 abandoned without a register update if the core has not yet
                 received it. ``apb_pready`` is low during reset. The core
                 registers keep their values.
``rst_pix_n``    Resets the timing registers to 720p60 with the run bit set, and
                 restarts the timing from the first pixel of line 0. Flushes the
                 output FIFO, so the mixer abandons its line and starts again at
                 the next line event. A timing-register access in progress ends
                 with PSLVERR. During reset ``pix_de`` is 0, the syncs are at
                 their reset (inactive, active-high) level and ``pix_data`` is
                 blank.
================ ==================================================================

The bridge learns of ``rst_core_n`` and ``rst_pix_n`` through a synchronizer,
so an access whose ``apb_pready`` rises within three clk_apb cycles after the
reset falls may still end OKAY, with the result from before the reset.

The first APB access after ``rst_apb_n`` may start in the first clk_apb cycle
after the reset is released. The bridge accepts an access whose first cycle
it sees in either the SETUP or the ACCESS phase.

Blank is Y 0x10, Cb 0x80, Cr 0x80 (``pix_data`` = 0x108080). ``pix_data`` is
blank whenever ``pix_de`` is 0.

APB access
----------

Every access that the core serves takes at least three clk_apb cycles in the
ACCESS phase, because it crosses to the core domain and back. One refused
while ``rst_core_n`` is asserted can end in its first ACCESS cycle.
``apb_pslverr`` is set for an address that is not in the register map, for a
write to a read-only register, for a write to a timing register while the
timing generator runs, and while the domain behind the register is in reset.
The read data of an access with PSLVERR is 0. An access with PSLVERR changes
no register, except a timing-register write that ``rst_core_n`` ends with
PSLVERR, which may already have been applied with its whole value. A
register access that starts in the last clk_apb cycle of ``rst_core_n`` or
``rst_pix_n``, or within four clk_apb cycles after its release, may end with
or without PSLVERR. Bits of a register that are not listed read as 0 and
ignore writes.

Registers
---------

Addresses are byte offsets. All registers are 32 bits wide. Registers from
0x00 to 0x24 are in the core domain. The timing registers from 0x40 to 0x54
are in the pixel domain and are reset only by ``rst_pix_n``.

====== ============ ====== ============ ===========================================
Offset Name         Access Reset        Fields
====== ============ ====== ============ ===========================================
0x00   ID           RO     0x4D444301   Block identifier
0x04   CTRL         RW     0x00000000   [0] P0_EN, [1] P1_EN: plane enables
0x08   STATUS       RO     0x00000000   [0] P0_ON, [1] P1_ON: enables in force;
                                        [2] P0_CLK, [3] P1_CLK: plane clock runs
0x0C   IRQ_STATUS   W1C    0x00000000   Interrupt causes (table below)
0x10   IRQ_ENABLE   RW     0x00000000   One enable per IRQ_STATUS bit
0x14   BACKGROUND   RW     0x00108080   [23:16] Y, [15:8] Cb, [7:0] Cr
0x18   SLOT_TABLE   RW     0x8DDDDDDD   Entry i in bits [2i+1:2i], 16 entries
0x20   P0_LIST      RW     0x00000000   [31:3] plane 0 display-list base
0x24   P1_LIST      RW     0x00000000   [31:3] plane 1 display-list base
0x40   TG_CTRL      RW     0x00000007   [0] RUN, [1] HSYNC_HIGH, [2] VSYNC_HIGH
0x44   TG_HTOTAL    RW     0x00000672   [11:0] pixels per line (1650)
0x48   TG_HSYNC     RW     0x0596056E   [11:0] sync start (1390), [27:16] sync end (1430)
0x4C   TG_VTOTAL    RW     0x000002EE   [10:0] lines per frame (750)
0x50   TG_VSYNC     RW     0x02DA02D5   [10:0] sync start (725), [26:16] sync end (730)
0x54   TG_VACTIVE   RW     0x000002D0   [10:0] active lines (720)
====== ============ ====== ============ ===========================================

CTRL takes effect at the next frame event. BACKGROUND and SLOT_TABLE take
effect at the next line event. P0_LIST and P1_LIST are read at each frame
event.

A line always has 1,280 active pixels. TG_VACTIVE sets the active lines
(1 to 720), so that shorter frames can be run in test. TG_HTOTAL must be at
least 1,650 and TG_VTOTAL at least TG_VACTIVE + 2. These rules are not checked, and they
matter only once RUN is set. A write to any timing
register but TG_CTRL while RUN is 1 is refused with PSLVERR. When RUN is cleared, the generator
stops at once, ``pix_de`` and the syncs go inactive and the counters return
to the first pixel of line 0. When RUN changes from 0 to 1, the timing starts
from there. A write that keeps RUN at 1 changes only the polarities.

Interrupts
^^^^^^^^^^

=== ============= =====================================================
Bit Name          Set when
=== ============= =====================================================
0   FRAME         the core receives a frame event
1   P0_LATE       plane 0's line is incomplete at the event that shows it
2   P1_LATE       plane 1's line is incomplete at the event that shows it
3   P0_CUTOFF     a plane 0 requester runs out of budget with work left
4   P1_CUTOFF     a plane 1 requester runs out of budget with work left
5   BUS_ERROR     a read beat arrives with RRESP other than OKAY
6   P0_LIST_ERROR plane 0's list processor reads an unknown opcode
7   P1_LIST_ERROR plane 1's list processor reads an unknown opcode
=== ============= =====================================================

After a timing restart or a pixel reset, the first line event may set LATE
for the line prepared before it.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. It is
driven by a clk_apb register and follows IRQ_STATUS within six clk_apb
cycles. When the core sets a bit in the same cycle as a write clears it, the
bit stays set.

Line and frame timing
---------------------

The timing generator counts pixels ``h`` from 0 to TG_HTOTAL-1 and lines
``v`` from 0 to TG_VTOTAL-1. Pixel (h, v) is active for h < 1280 and v < TG_VACTIVE.
``pix_hsync`` is active for h in [sync start, sync end) and ``pix_vsync`` for
v in [sync start, sync end). Counters, syncs, data enable and data reach the
pins through the same number of registers, so they stay aligned.

At h = 1280 of every line v, including the lines of vertical blanking, the
generator sends a line event to the core. The event names display line
``s`` = (v + 1) mod TG_VTOTAL, which the mixer blends during the following
line slot, so the line is in the output FIFO before it is shown. The event also
says whether line s is active. The event with s = TG_VTOTAL - 1 is the frame
event: it starts the slot in which line 0
is prepared.

In the slot that starts at the event for line s, three things happen for
each plane that is on:

- the mixer blends line s (if s < TG_VACTIVE) from the line buffer half that holds
  it, over the background, into the output FIFO;
- the list processor runs the commands of display line ``p`` = s + 1 (p = 0
  in the frame event's slot);
- the plane's pixels for line p are fetched and decoded into the other half.

The mixer takes the per-line state of line s (format, window, plane alpha
and the number of decoded pixels) at the event, so a command for line p
never changes line s on screen.

Output rules
^^^^^^^^^^^^

Each entry of the output FIFO holds one pixel and two flags: line start (the
first pixel of a line) and frame start (the first pixel of line 0). The
output side is either locked or searching.

- Searching: every entry except a frame-start entry is discarded. A
  frame-start entry waits at the head until pixel (0, 0), and the output
  side then locks and shows line 0 from the FIFO.
- Locked: at h = 0 of every active line, the head must be a line-start entry,
  a frame-start entry exactly on line 0. The line's 1,280 entries are then
  shown in order. If the head is wrong or the FIFO runs empty during an
  active line, the rest of the line is blank and the output side searches.
- After any reset, and while RUN is 0, the output side searches.

A reset, a timing restart or a late mixer can therefore blank the rest of a
frame, but never shifts a line.

Display lists
-------------

Each plane has a display list in memory, starting at its list base, read as
64-bit little-endian commands. The opcode is bits [63:60]. Fields not listed
are ignored.

====== ======= ============================================================
Opcode Name    Fields
====== ======= ============================================================
0x0    NOP     none
0x1    SOURCE  [31:3] ADDR: source address of the next line;
               [47:35] STRIDE: address step per line, in 8-byte words;
               [59:48] RLE_BEATS: beats fetched per line in RLE8 format
0x2    FORMAT  [2:0] FMT: 0 PAL2, 1 PAL4, 2 PAL8, 3 RLE8, 4 DYUV
0x3    WINDOW  [10:0] X_START (0 to 1279), [26:16] WIDTH (0 to 1280)
0x4    ALPHA   [7:0] plane alpha
0x5    CLUT    [7:0] INDEX of the first entry, [16:8] COUNT (0 to 256),
               followed by ceil(COUNT / 2) data words
0x6    WAIT    [10:0] LINE: the display line that the commands before it set
0x7    END     none: frame end
others         list error: the command is skipped and the LIST_ERROR bit set
====== ======= ============================================================

A CLUT data word holds entry INDEX + 2k in bits [31:0] and entry
INDEX + 2k + 1 in bits [63:32]. For an odd COUNT, the upper half of the last
word is ignored. Indices wrap at 256. A CLUT entry is [31:24] alpha,
[23:16] Y, [15:8] Cb, [7:0] Cr. FMT values 5 to 7 are a list error and leave
FMT unchanged.

The list processor keeps a shadow state: ADDR, STRIDE, RLE_BEATS, FMT,
X_START, WIDTH and alpha. Their reset values are 0, 0, 0, PAL8, 0, 0 and
255. ADDR advances modulo 2^32. The state carries over from one frame to the
next, so a list must set every field that it relies on. The list processor
runs one command per cycle while commands are available. The list requester
keeps fetching ahead, within its budget and its buffer's room, while the list
processor waits at a WAIT. Besides the buffer, the list processor holds two
list words: the one that it runs or runs next, and the one after it. The list
is therefore fetched up to nine words past the first of them. While the list
processor is stopped at a WAIT for line p, the first is the word after the
WAIT.

Line wait
^^^^^^^^^

A WAIT command ends the description of display line LINE. Let p be the line
that the list processor prepares in the current slot.

- LINE = p: the shadow state is the state of line p. The plane's pixel fetch
  and decode of line p start, and the list processor stops until the next
  line event. At that event the mixer takes the state, ADDR advances by
  STRIDE x 8 bytes and the list processor continues. This holds at a frame
  event too.
- LINE < p: the line has passed. ADDR advances by STRIDE x 8 bytes, nothing is
  fetched, and the list processor continues at once.
- LINE > p: the list processor stops until p reaches LINE, then proceeds as
  for LINE = p. Lines before LINE show the plane transparent.

A line event that arrives while the list processor is still running the
commands of p (it has stopped neither at a WAIT nor at END, for example for
lack of list words) leaves line p transparent for that plane. If line p is
active, the LATE bit is set. A plane whose pixels of line p are not all
decoded at the event sets LATE in the same way. A WAIT
reached in the last two cycles before a line event, or in its cycle, is
compared with the new p.

END stops the list processor and the plane's list fetching until the next
frame event. At each frame event, the list processor restarts at its list
base with p = 0, and list words fetched before the event are discarded.

CLUT loads
^^^^^^^^^^

CLUT writes pass through a write queue of 16 entries per plane, so that the
list processor can run on past them. A write from the commands of line p
takes effect after the mixer's last CLUT read of line p - 1 and before its
first CLUT read of line p. The mixer therefore starts line p only after the
writes of p's slot are done, and no entry is written in the same cycle as a
read.

A slot can load at most 16 entries while the mixer is blending in it. A
larger load stalls the list processor until the mixer has finished its line,
which can make line p, and the plane's lines after it until the load is done,
late. Loads of any size are safe in a slot whose mixer
line is in vertical blanking (s of TG_VACTIVE or more, including the frame
event's slot), because the queue then drains at one entry per cycle.

Pixel formats
-------------

Pixel data of a line starts at ADDR, with the first pixel in the least
significant bits of the first 64-bit word. The plane has WIDTH pixels on the
line, numbered from 0, and plane pixel i is shown at x = X_START + i when
that is below 1280.

====== ============== ==========================================================
FMT    Name           Coding
====== ============== ==========================================================
0      PAL2           2-bit CLUT index per pixel, 32 pixels per word
1      PAL4           4-bit CLUT index per pixel, 16 pixels per word
2      PAL8           8-bit CLUT index per pixel, 8 pixels per word
3      RLE8           16-bit codes, 4 per word: [7:0] index, [15:8] run - 1
4      DYUV           16 bits per pixel pair, 4 pairs per word (below)
====== ============== ==========================================================

The fixed formats fetch ceil(WIDTH x bits per pixel / 64) words per line.
RLE8 fetches up to RLE_BEATS words and decodes codes until WIDTH pixels are
made or the words are used up, and the line is then complete. Once the line
is complete, its remaining words are fetched only while the pixel return
buffer has room, and they still count as work left.
A run that passes WIDTH is cut, and if the words end first, the pixels that
were not made are transparent.

A DYUV pair is [3:0] luma code of the even pixel, [7:4] luma code of the odd
pixel, [11:8] Cb code and [15:12] Cr code. Each code selects a delta from
the fixed table below. The decoder starts each line from Y 16, Cb 128 and
Cr 128 and adds each delta to the previous value, the even pixel's luma
before the odd pixel's, and saturates every sum to 0 to 255.

====== ===== ===== ===== ===== ===== ===== ===== =====
Code   0     1     2     3     4     5     6     7
Delta  0     +1    +2    +4    +8    +16   +32   +64
Code   8     9     10    11    12    13    14    15
Delta  -128  -64   -32   -16   -8    -4    -2    -1
====== ===== ===== ===== ===== ===== ===== ===== =====

The chroma of a pair serves both of its pixels. The mixer upsamples by
repeating it: plane pixels 2k and 2k + 1 both use the Cb and Cr of pair k.

Blending
--------

For each pixel x of an active line the mixer starts from the background
color, blends plane 0 over it and then plane 1 over the result. A plane
contributes to x only when it is on, 0 <= x - X_START < WIDTH, and plane
pixel i = x - X_START was decoded before the event.

For the palette formats the pixel's color and alpha come from the plane's
CLUT entry. For DYUV the color is the decoded Y, Cb and Cr and the alpha is
255. With A the pixel alpha and P the plane alpha, each of Y, Cb and Cr is:

.. code-block:: text

   wp = P + (P >> 7)                 plane weight, 0 to 256
   a  = (A * wp) >> 8                effective alpha, 0 to 255
   w  = a + (a >> 7)                 0 to 256
   out = (pixel * w + under * (256 - w)) >> 8

``under`` is the background for plane 0 and plane 0's result for plane 1.
At A = P = 255 the plane pixel replaces what is under it exactly.

Fetch and arbitration
---------------------

Four requesters share the AXI read port. Each uses its own ARID.

==== ======================= =========================
ARID Requester               Return buffer (64-bit words)
==== ======================= =========================
0    plane 0 display list    8
1    plane 0 pixels          32
2    plane 1 display list    8
3    plane 1 pixels          32
==== ======================= =========================

Budget
^^^^^^

The memory controller grants 400 beats per 720p line. SLOT_TABLE has 16
entries of 2 bits, each naming a requester by its ARID and worth 25 beats. At
each line event every requester's budget is reloaded with 25 beats for each
entry that names it. The reset table gives each pixel requester seven
entries (175 beats) and each list requester one (25 beats). A full-load line
(1,280 pixels at 8 bits on both planes) needs 160 beats per plane.

Grant
^^^^^

A requester has a burst ready when it has work left. The burst length is the
smallest of 16 beats (8 for a list requester), the beats left of its line (pixel requesters), the
beats to the next 4 KB boundary and its budget left. The arbiter issues one
burst at a time. It walks the table from a pointer, which the line event sets
to entry 0, and grants the first entry whose requester has a burst ready and
room for the whole burst in its return buffer, counting beats still in
flight. The pointer then moves to the entry after the granted one. Each burst
costs its length in budget when it is issued. ``axi_rready`` is high after
reset, because the space is reserved at issue.

Cut-off
^^^^^^^

A requester whose budget runs out with work left is cut off for the rest of
the slot, and the plane's CUTOFF bit is set. A pixel requester has work left
while beats of its line are still to be fetched. A list requester has work
left while its list processor waits for list words, so prefetching a full
budget is not a cut-off.

- A pixel requester that is cut off leaves the rest of the plane's line
  transparent.
- A list requester that is cut off keeps every word that it has fetched or
  has in flight. The list processor runs those commands, and list fetching
  continues at the next unfetched address in the next slot. If the WAIT for
  p is not reached in time, the line is late.

Drain and clear
^^^^^^^^^^^^^^^

At each line event, a pixel requester abandons its line: beats of that line
still in flight are discarded when they arrive, and its return buffer is
cleared. At each frame event, and before a plane's clock stops, the plane's
list beats in flight are discarded too and its list buffer is cleared. Beats
with RRESP other than OKAY are used as they are and set BUS_ERROR.

Plane enable
^^^^^^^^^^^^

A plane that is switched on starts at the next frame event: its clock runs,
its list processor starts at its list base, and it shows from line 0. A
plane that is switched off stops at the next frame event: it is transparent
from then on, its fetches stop, and its clock stops once its beats in flight
have arrived and been discarded. STATUS shows both steps.

Fabric assumptions
------------------

The return buffers and the slot budget assume a fabric whose first read beat
arrives at most 96 clk_core cycles after the address handshake, with the
beats of a burst in order. Bursts of different ARIDs may be interleaved. The
sizing is derived in the specification.

Order of events on shared resources
-----------------------------------

================================================ ================================================
Requests that meet                               Outcome
================================================ ================================================
APB clear of an IRQ_STATUS bit and the core      The bit stays set
setting it, in one core cycle
APB write of BACKGROUND or SLOT_TABLE in the     The event uses the old value, the next event
core cycle of a line event                       the new one
APB write of CTRL, P0_LIST or P1_LIST in the     The event uses the old value
core cycle of a frame event
Two requesters ready for one grant               The first in table order from the pointer
A CLUT load and the mixer's reads of one plane   Writes wait in the queue (CLUT loads above)
Decoder writes and mixer reads of a line buffer  Always different halves, never the same word
Frame event and list beats in flight             Beats discarded, buffer cleared, restart at base
Line event and pixel beats in flight             Beats discarded, decode of that line ends
WAIT and line event in one cycle                 The WAIT is compared with the new p
Timing-register write while RUN is 1             Refused with PSLVERR
Plane switched off with beats in flight          The clock stops after the last beat arrives
Beats of two ARIDs interleaved                   Each beat goes to its own requester
================================================ ================================================

Test mode
---------

In scan mode (``scan_mode`` = 1) every clock gate is forced on and each reset
comes straight from its port. With ``scan_en`` = 1 the flip-flops shift from
``scan_in[i]`` to ``scan_out[i]`` along eight chains, with all three clocks
driven from the tester at 25 MHz.
