Run 053: detailed routing let run twenty passes, both revisions through sign-off
================================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit 89337d9, in the project's
build folder, base at eight threads and revision B at four, started at 18:47
and ended with the own checks at 22:21 (3 h 34 min). The configuration
had changed, so every stage ran again from synthesis. Against run 052 (commit
0d7307d) the flow has one change: with ``ROUTE_WITH_OVERFLOW=1`` detailed
routing stops after twenty passes in place of three (commits cd8e281 and
89337d9). A first start of this run at cd8e281, with no pass limit at all,
was stopped in its first detailed-route pass once run 051's rate showed that
the router's own end, its sixty-fourth pass, would take about six hours for
revision B. Run 052's build folder was kept aside for the run.

Synthesis, floorplan, placement and the tree gave run 052's databases again,
byte for byte (checksums of ``3_place.odb`` and ``4_cts.odb`` of both
revisions). Global routing gave run 052's figures again (logs equal line for
line apart from the database checksum; revision B's ``5_1_grt.odb`` equal
byte for byte, the base's not). So every difference below comes from the
seventeen further passes of detailed routing.

Routing
-------

================================================ ================= =================
Figure (run 052 in brackets)                     Base              Revision B
================================================ ================= =================
global-route overflow after the tree             1,555 (1,555)     961 (961)
antenna diodes from the five repair rounds       7,847 (7,847)     7,241 (7,241)
router's own count after passes 1, 2, 3          48,513 / 22,433 / 47,728 / 22,766 /
                                                 21,235            21,358
after passes 4 to 10                             8,316 / 4,125 /   7,980 / 3,737 /
                                                 2,868 / 2,287 /   2,592 / 1,960 /
                                                 1,996 / 1,855 /   1,751 / 1,530 /
                                                 1,654             1,374
after passes 11 to 20                            1,256 / 1,146 /   1,225 / 1,105 /
                                                 1,138 / 1,088 /   938 / 853 / 848 /
                                                 1,052 / 1,049 /   762 / 761 / 897 /
                                                 1,036 / 1,362 /   788 / 696
                                                 949 / 837
detailed routing, elapsed                        2 h 39 min        2 h 27 min
sign-off: router violations                      808 (14,134)      675 (14,131)
sign-off: shorts                                 33 (6,871)        27 (7,018)
sign-off: DRC violations of the kit's deck       233 (5,466)       228 (5,507)
sign-off: nets breaking an antenna rule          227 (213)         204 (182)
sign-off: LVS shorts                             12 (1,279)        12 (1,321)
sign-off: wires touching an SRAM's inner met2    761 (758)         753 (585)
sign-off: wire length (um)                       3,046,692         2,870,196
                                                 (3,043,107)       (2,868,857)
================================================ ================= =================

The later passes take longer as the violations gather: the base's passes 13
to 20 took 12 to 21 minutes each at eight threads. The router's report after
the last pass (``5_route_drc.rpt``) holds 837 (base) and 696 (revision B)
entries on only 62 and 46 nets (with the supply nets among them); 623 and 537
of the entries are shorts or spacing against an SRAM, and the five worst nets
hold about 480 and 520 of them: ``u_line_buffer0/ram_write_address[11]``
(base), ``[0]`` and ``[12]`` (revision B), and repair buffers' nets near the
north row's west macros (x 400 to 600 um, y 1,000 to 1,400 um), over CLUT 0
(base, ``buffer_write_data[23]``, ``line_alpha1[1]``) and at the AXI
channel's mouth. These are nets whose global-route guides cross a macro (72 in the
base and 52 in revision B in run 049's trial of the same flow): the router cannot put
them into the SRAMs' met1 to met4, so what remains is the global route's
overflow, not the detailed router's. Sign-off's DRC, LVS shorts and shorts
fell by 96% to 99%; the wires that touch an SRAM's inner met2 did not fall
(761 and 753), because they are those same nets.

Timing and electrical (sign-off)
--------------------------------

================================= ========================================= =========================================
Check                             Base (run 052)                            Revision B (run 052)
================================= ========================================= =========================================
func setup, ss_100C_1v60          -5.34 ns, 69 endpoints, 60 ns in all      -1.42 ns, 771, 467 ns (-1.42, 776, 474),
                                  (-5.31, 70, 62), decoder 1's output base  the mixer's plane-on register to the
                                  to u_line_buffer1/u_ram2's address pin    output FIFO
scan_out, func, ss                -0.89 ns, 5 (-0.90, 5)                    -2.15 ns, 3 (-2.14, 3)
func hold ss / tt / ff            -0.21 / -0.15 / -0.11 ns                  -0.13 / -0.11 / -0.09 ns
                                  (-0.20 / -0.15 / -0.11)                   (-0.12 / -0.11 / -0.09)
func recovery, removal and pulse  pass (pass)                               pass (pass)
width
shift hold ss / tt / ff           -0.29 / -0.29 / -0.17 ns                  -0.59 / -0.45 / -0.28 ns
                                  (-0.29 / -0.29 / -0.17)                   (-0.61 / -0.45 / -0.28)
shift removal, ss / tt            -0.15 / -0.06 ns, 1 endpoint, rst_pix_n   -0.07 / -0.06 ns, 1 (-0.08 at ss)
port registers, clk_core, func ss 0.45 ns, pass (0.45)                      0.65 ns, 2 of 126 (0.66, 2)
port registers, clk_pix, func ss  0.77 ns, 16 of 27 (0.77, 16)              0.65 ns, 26 of 27 (0.66, 27)
port registers, clk_pix, shift ss 1.56 ns, 8 of 205 (1.56, 8)               1.49 ns, 1 of 205 (1.50, 1)
clock-pin slew at typical         2.01 ns, 1,333 of 10,864 (2.01, 1,379)    1.74 ns, 1,474 of 10,864 (1.74, 1,546)
pins over 1.5 ns slew, ss         4,425 (4,548)                             3,349 (3,325)
pins over capacitance, ss         348 (359)                                 250 (255)
static drop, worse rail           1.68% (1.68%)                             1.97% (1.97%)
================================= ========================================= =========================================

SIGNOFF OPEN on both revisions with 22 checks passed each; open: routing,
antenna, drc, lvs, slack, clocks, electrical.

The timing and electrical misses hardly moved while the route's shorts fell
from about 7,000 to about 30. The records since run 027 put them down to the
detoured, shorted routes; this run shows that the shorts and violations are
not their cause: they come from the wires as routed, detours included (a
detour that the first passes made stays when it breaks no rule; the base's
worst net below is one; the clock nets' lengths were not measured). The worst nets are long nets with a weak driver: in the
base decoder 1's output base reaches ``u_line_buffer1/u_ram2``'s address pin
at 11.1 ns of slew, through a buf_1 that drives a net with a 236 um bounding
box, 23 antenna diodes and 445.6 fF, about nine times what the box would
carry, so that net is detoured (run 055), and ``u_dlp1/alpha[6]`` drives 878 fF; in revision B the
mixer's ``line_plane_on[1]`` drives 531 fF at 2.05 ns of slew into a buffer
that takes 2.44 ns, and a buf_2 in CLUT 1's wrapper drives a 973 um net at 5.7
ns. The tree stage repairs design rules and timing with the placement's
parasitics (``cts_hooks.tcl``), and ``ROUTE_WITH_OVERFLOW=1`` skips the repair
after global routing (``SKIP_INCREMENTAL_REPAIR``), so no repair ever sees
routed or globally routed wires. The ECO round against sign-off's extraction
(run 054's trial on run 052's revision B) took that revision's total negative
setup slack from -477.5 ns to -2.8 ns before routing, and the pins over their
slew limit from 3,568 to 1,116.

Own checks
----------

``make signoff`` ends with ``own-checks: FAIL`` on cell density, clock
insertion and skew, clock-tree slew and idle power, as in runs 048 to 052;
the floorplan check, pin check, scan flush (eight chains on each revision)
and reset X-check pass. The tree and placement are run 052's, so the placed
clock figures (``make flow-clock CLOCK_STAGE=4_cts``, which ``make signoff``
does not run) are run 052's as well.

==================================== ============================ ============================
Own check (run 052 in brackets)      Base                         Revision B
==================================== ============================ ============================
band cells / free area, after tree   70.1% (70.1%)                73.9% (73.9%)
band cells / free area, final        72.1% (72.1%)                75.9% (75.9%)
core clock, placed, ss, late derate  3.89 / 0.95 ns (same tree)   3.90 / 0.99 ns (same tree)
core clock, extracted                5.60 / 1.63 ns (5.60 / 1.63) 4.61 / 1.16 ns (4.61 / 1.16)
clock-tree pins over 0.24 ns, ss     1,664 of 15,051, worst 2.87  1,932 of 14,897, worst 2.53
                                     ns (1,669)                   ns (1,956)
idle / full load, standard cells     41.2%, 13.13 of 31.91 mW     40.8%, 12.95 of 31.73 mW
                                     (41.2%)                      (40.8%)
==================================== ============================ ============================

The extracted clock figures are within 10 ps of run 052's at every corner
(ss_100C_1v60: 5.595 and 1.629 ns against 5.604 and 1.633 ns in the base,
4.614 and 1.157 ns against 4.613 and 1.163 ns in revision B). The
seventeen further passes that removed 99% of the shorts hardly changed the
clock's delays, so the gap between the placed (3.89 ns) and extracted (5.60
ns) insertion does not come from the unfinished route's shorts, as the
records had said, but lies between the placement's parasitic estimate and
sign-off's extraction of the wires as routed: in revision
B's worst setup path the trunk's mouth buffer drives 450 fF at 0.68 ns of
slew and the half buffer 329 fF.

What follows
------------

- The route's remaining violations sit on the few dozen nets whose guides
  cross a macro; removing them is removing the global route's overflow, as
  before.
- The timing and electrical misses need a repair that sees routed wires:
  the repair after global routing, which ``ROUTE_WITH_OVERFLOW=1`` skips, and
  the ECO round against sign-off's extraction, which now can keep the
  untouched wires (run 054).
- The tree's insertion and skew need the tree stage to time with parasitics
  that match the extraction.
