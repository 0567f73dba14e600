Run 028: register banks with their own gates on the ungated clock
=================================================================

This run changes the RTL after its freeze at 656b1d5. Run 005 found that the
latest core-clock sinks were the pixel return buffers' words, each behind two
gates: its plane gate and the gate that synthesis infers for the word. The
architecture was revised to allow no sink behind two gates in series, and its
review (DR-16) asks for the banks with their own gates on the ungated clock.
The new RTL freeze is commit 972df87.

Cause
-----

Synthesis (``flow/scripts/synth.tcl``, Yosys ``clockgate`` with
``CLOCK_GATE_MIN_REGISTERS`` 8) gives a gate to every bank of at least 8
flip-flops with a shared enable. In the frozen RTL the return buffers, list
processors, decoders, line buffers, CLUTs and the mixer's per-plane stages ran
on ``clk_plane0`` and ``clk_plane1``, so every such bank there had a gate
clocked by a plane gate. The netlist was read from ``1_synth.odb`` with an
OpenROAD query that walks every clock pin back to its port through buffers and
gates::

   clk_core plane0                       flop    629
   clk_core plane0                       sram_pin      8
   clk_core plane0>inferred              flop   3675
   clk_core plane1>inferred              flop   3675
   == gates whose clock comes from another gate: 142
     u_plane0_gate/u_cell -> u_pixel_buffer0                       32 gates  2048 flops
     u_plane0_gate/u_cell -> u_clut0                               16 gates   656 flops
     u_plane0_gate/u_cell -> u_list_buffer0                         8 gates   512 flops
     u_plane0_gate/u_cell -> u_dlp0                                 7 gates   234 flops
     u_plane0_gate/u_cell -> u_decoder0                             6 gates   181 flops
     u_plane0_gate/u_cell -> u_mixer/u_plane0                       2 gates    44 flops

Besides the return-buffer words and the CLUT queues, the list processor's
command words and shadow registers, the decoder's word window and counts, and
the mixer plane stages' line state and pixel index had their gates behind a
plane gate. The 16 SRAM clock pins and the 256 capture registers sat behind the
plane gates.

Change
------

Every bank that gets its own gate, every SRAM and every capture register is
now clocked by ``clk_core``. The plane gates keep the registers that load in
every cycle (pointers, flags, read registers, control and the mixer plane
pipeline). A moved bank whose enable comes from its plane's own state loads
only when the gate enable (``plane_clock_enable``) is also high, and the
CLUT's table write is taken with it, so each bank changes in the same cycles
as behind the plane gate. The return buffers' words are written only by the
arbiter, and the line buffers' and the CLUT's read chip selects come from
ungated state, so they need no such term. Twelve assertions in the RTL check
that none of these enables is high while its plane's gate enable is low. The
verification document lists them with the fault that made each fail once.

The specification's clock-gating section gives the sinks and the rule.

Figures
-------

Synthesis of the base revision (``make flow-synth``):

============================================ ============ ============
Figure                                       656b1d5      972df87
============================================ ============ ============
Standard cells                               45,915       46,105
Standard-cell area                           395,851 um2  397,037 um2
Clock gates (2 plane gates and inferred)     212          212
Inferred gates clocked by a plane gate       142          0
Core flip-flops, plane gate and inferred     7,350        0
Core flip-flops, plane gate only             1,324        1,068
Core flip-flops, inferred gate only          1,741        9,091
Core flip-flops, no gate                     151          407
SRAM clock pins behind a plane gate          16           0
clk_apb flip-flops (no gate, inferred)       17, 76       17, 76
clk_pix flip-flops (no gate, inferred)       73, 132      73, 132
============================================ ============ ============

The design grows by 190 cells and 1,186 um2 (0.3%). The output FIFO's storage
was on ``clk_core`` behind its own gates before and still is.

Sign-off's function checks (``make bench``, ``make mutants``, ``make
coverage``) and ``make xcheck`` ran before the change on the frozen RTL and
bench, and after it on the RTL of 972df87 with the bench of 7cd4e29:

==================== ============================== ==============================
Check                Before                         After
==================== ============================== ==============================
bench                12 of 12 runs pass,            12 of 12 runs pass,
                     ``lost_pixels`` 0              ``lost_pixels`` 0
mutants, all         30 of 30 caught (100%)         29 of 30 caught (96.7%)
mutants, control     16 of 20 caught (80%)          16 of 20 caught (80%)
coverage, lines      99.42% (1,197 of 1,204)        99.44% (1,243 of 1,250)
coverage, branches   98.28% (456 of 464)            98.43% (500 of 508)
reset X-check        5 of 5 steps pass              5 of 5 steps pass
==================== ============================== ==============================

The mutants draw follows the RTL's text, so it changed with the RTL. Its first
run after the change, with the frozen bench, caught 28 of 30 and left two new
survivors. Plane 0's gate enable stuck at 1 at the gate is equivalent at the
ports, because the plane restarts at the frame event that switches it on.
Bit 6 of plane 1's ``rle_beats`` stuck at 1 fetches 64 more beats for an RLE
line, which no case showed. The bench now fails a pixel beat from a word that
the case does not place, and catches it in ``formats``, first on a copy of the
RTL with that fault and then in the draw itself::

   ERROR at 310563.0 ns: ARID 3 reads word 0x805c, which the case does not place

The twelve runs pass with that check.

The ``idle`` run passed (two frames, 15,360 pixels, none lost) and the
``workload`` run printed ``FIGURE lost_pixels 0`` over three frames (30,720
pixels) at the fabric latency of 96 core cycles and 400 beats granted per line.

The RTL of 972df87 was also merged, outside the repository, with the second
floorplan's flow (9274f7c) and taken through ``make flow-ci REVISION=b``. The
flow's CI check and the floorplan check passed, with a starting utilization of
46.97% (464,773 um2 of scan-replaced cells).

Not run
-------

The change was not placed, so the clock insertion, skew and idle power that it
aims at are not measured here. It adds the 256 capture registers, the 16 SRAM
clock pins and the clock pins of the 142 inferred gates that were behind the
plane gates to what the core clock reaches in idle. Sign-off's ``gatesim``,
``equiv`` and ``rtl`` checks were not run on the new netlist. Sign-off's
``lock`` check failed in every run here, before and after, because the
committed limits files differ from the locked copy. The change does not touch
them.
