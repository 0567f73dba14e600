Run 022: the committed flow with scan, through the stock tree
=============================================================

The flow as committed in a9da8e4 (scan replaced after the floorplan and
stitched after global placement, stock clock tree, repair after the tree)
was run on the base revision in a clean clone through the clock tree. The
CI part of it (global placement of both revisions, the floorplan check and
``signoff --early``) passed, and detailed placement legalized with scan.

The tree and the repair then broke the placement. Legalization after the
tree moved cells by up to 224 um and lengthened the wires by a quarter::

   max displacement          224.5 u
   original HPWL         2846585.9 u
   legalized HPWL        3515619.5 u
   delta HPWL                   24 %
   worst slack max -7.047
   worst slack min -0.966

================================== ==================
Figure (base, ss_100C_1v60)        Run 022
================================== ==================
Core clock insertion, late         9.191 ns
Core clock skew, late              2.916 ns
clk_core WNS (ideal clocks)        -6.500 ns, 94 endpoints
clk_apb, clk_pix WNS               +4.847 ns, +0.806 ns
Band west of the CLUTs             81.1%
AXI channel mouth                  98.2%
Cell area, all regions             604,891 um2
================================== ==================

The worst paths run from the decoder's word counter to the pixel return
buffer's read register, across cells that legalization pushed apart. Scan
added about 8% of cell area to a band that was already at 78% in run 007,
so the density, not the tree builder alone, is what fails here. The same
netlist passed sign-off's logic checks: structure (7 of 8, the last being a
pending row that no longer fails), crossings 6 of 6, equiv 6 of 6 and
gatesim 24 of 24, on its detailed placement.

Sign-off's ``rtl`` check on that netlist failed after 1,071 s::

   FAIL  rtl          5 of 6 items passed, 1071 s
           fail registers: 1120 of 10846 registers' next states differ from the RTL: u_mixer.weighted1_c6[10], ...
           note: 20 registers of the RTL have no partner: u_fetch_arbiter.pointer[3], pixel_start[1], u_mixer.remain1_c6[0], ...
           note: 40 registers of the final netlist have no partner: u_decoder0._2604_, ...

The bench passes on the RTL and gatesim passes all 24 runs on the same
netlist, so the difference has not been seen at the ports. The unpartnered
registers are the first suspects. Several hold equal values, which synthesis
merges: the mixer registers a value and three times that value in pairs
(``remain1_c6`` and ``remain1_x3_c6``, the plane differences and their
``_x3`` copies), so bit 0 of each pair is the same register in the netlist.
The synthesized netlist shows it: one flip-flop,
``remain1_x3_c6[0]$_DFF_P_``, drives the net ``remain1_c6[0]``, and the
check reports ``u_mixer.remain1_c6[0]`` without a partner. An RTL register
without a partner is free in the proof, and the registers that the differing
ones are computed from are of that kind. Whether every one of the 1,120
differences comes from such merges has not been shown, so the check stays
open.
