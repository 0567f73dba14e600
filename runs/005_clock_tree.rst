Run 005: stock clock tree against a drawn trunk
===============================================

The clock tree was built on placed revision B (run 003) with
SKIP_CTS_REPAIR_TIMING = 1 and flow/scripts/cts_hooks.tcl after it, which
sets ``::clock_tree_built``, reads the SDC again, repairs setup and hold with
a 0.15 ns hold margin and legalizes. scripts/clock_insertion.tcl measured
the core clock from the clk_core pin to all 10,618 core-clock sinks (16 SRAM
clock pins among them), with parasitics estimated from the placement, in
each mode at both corners.

The stock tree put its root buffer at the centre of the sinks, 1,260 um
from the pin, on an unbuffered wire (0.95 ns, 1.24 ns of slew), and then
balanced the gated branches with chains of up to 15 clkbuf_16 delay
buffers::

   0.953  1.243 clkbuf_0_clk_core/A                        sky130_fd_sc_hd__clkbuf_16 (1119 486)
   2.213  0.313 delaybuf_97_clk_core/A                     sky130_fd_sc_hd__clkbuf_16 (740 500)
   5.228  0.062 delaybuf_110_clk_core/A                    sky130_fd_sc_hd__clkbuf_16 (434 598)

flow/scripts/clock_trunk.tcl (PRE_CTS_TCL) draws the trunk instead: a
clkbuf_16 at the pin, one at the AXI channel's mouth with the AXI boundary
registers on their own ungated leaf, and branches of at most 450 um a stage
from the mouth to each plane gate, which is moved to the centre of its
plane's sinks, and to the centre of the other ungated sinks. The tree
builder then adds only the leaf trees (-clk_nets). The first version ended
the trunk at one centre point west of the CLUTs. Its gate then drove the
plane tree's root 600 um away.

================================== ========= =========== ============ ============
Tree (revision B, ss_100C_1v60)    Insertion Skew        Setup after  Hold after
                                   (late)                repair       repair
================================== ========= =========== ============ ============
stock                              7.530 ns  1.963 ns    -0.792 ns    -0.004 ns
trunk to one centre point          6.978 ns  4.700 ns    +0.157 ns    +0.071 ns
trunk with branches to the gates   6.418 ns  4.230 ns    +0.373 ns    +0.150 ns
================================== ========= =========== ============ ============

At ff_n40C_1v95 the same trees gave 2.9, 2.7 and about 2.5 ns. The check
fails at the slow corner in every case, as it must, because the limit is
3.5 ns and 0.6 ns.

The latest sinks are the pixel return buffers' words. Each sits behind two
gates: its plane gate and the gate that synthesis infers for the word
(CLOCK_GATE_MIN_REGISTERS = 8). With the trunk, the path is 1.3 ns to the
plane gate, 0.8 ns through it, three tree levels of 0.6 to 0.7 ns each,
0.6 to 0.9 ns through the word's gate and its long first wire, and 0.8 ns of
leaf tree. At the slow corner each level of the tree builder's tree costs
0.6 ns, because its buffers drive up to twelve others over 300 um. The
earliest sinks are on the ungated AXI leaf at 1.9 to 2.2 ns, so the trunk
without balancing has a larger skew than the stock tree.

What is left: a plane tree of fewer, stronger levels (clkbuf_16 with a
fanout of four, on met4 and met5), the word gates of the return buffers
moved to the leaf level or left out of synthesis, and delay at the AXI and
band leaves so that they arrive with the gated leaves. The trunk and the
check are in place for that work.

The check was also seen to discriminate on one database (run 006's tree).
With limits of 10 ns and 5 ns it passed; ``make flow-clock-bad`` runs it with
a 1 ns insertion limit and expects a failure::

   FAIL  func  ss_100C_1v60, late derate: 10618 sinks (16 SRAM clock pins), insertion 6.390 ns, skew 4.479 ns
   clock_insertion: FAIL, 2 problems
   flow-clock-bad: the clock check failed with a 1 ns insertion limit, as it must

A database that does not exist also fails it. Parasitics were estimated from
the placement in every case, so the figures are estimates until a routed
database with extracted parasitics (CLOCK_SPEF_DIR) is measured.
