Run 035: scan_in port buffers, hold and removal repaired in scan shift, and revision B on the current flow
==========================================================================================================

Run 034's sign-off left three classes that the flow could reach without a
new placement: the ``scan_in`` ports met their chain's first flip-flop with
no buffer (sign-off's ``port_buffers`` item, since run 031); in scan shift,
removal at every reset synchronizer against its reset port failed by up to
0.92 ns (64 endpoints), because the flow's constraints are functional and
check neither removal from the reset ports nor hold between the clocks; and
revision B was still on run 033's flow. Run 035 changes the tree stage for
the first two and rebuilds both revisions from their run 030 placements with
the flow at commit ad20982, with ``ROUTE_WITH_OVERFLOW=1``.

Changes
-------

flow/scripts/scan_reorder.tcl, after the tree: the chain's new order was
wired from the ``scan_in`` port's own net, which bypassed the buffer in front
of the first flip-flop, and the clean-up of unloaded buffers then removed it.
The chain now keeps the net that feeds its first element, and a ``buf_2``
goes beside every ``scan_in`` port that meets logic directly; detailed
placement legalizes it. The flow's log::

   scan_reorder: 8 scan_in port buffers added

flow/scripts/shift_hold.tcl, a session of its own at the end of the tree
stage (flow/Makefile runs it through ORFS's ``run`` target): it reads the
tree stage's database with sign-off's shift constraints at both of the
flow's corners, adds the functional bounds on the same paths (5 ns from a
reset port, 12.5 ns between clocks), leaves the ``scan_in`` paths to the
functional repair, repairs hold with the flow's margin of 0.15 ns, legalizes
and writes the database back. The stage's functional SDC is unchanged.

Three trials on run 034's placed base (placement parasitics, slow corner,
own timing script with the flow's constraints) decided the details:

================================ ============= ============= ==============
Trial                            Shift hold    Functional    Note
                                 and removal   setup
================================ ============= ============= ==============
run 034's tree stage             -0.670 ns     -0.124 ns
shift constraints alone          +0.150 ns     -0.762 ns     a 1.7 ns delay
                                                             cell at
                                                             rst_core_n,
                                                             ahead of every
                                                             reset
with the functional bounds       +0.150 ns     -0.507 ns     a 1.2 ns delay
                                                             cell at
                                                             scan_in[0]
and the scan inputs left to the  +0.150 ns     -0.124 ns     kept
functional repair
================================ ============= ============= ==============

A first version read the shift constraints inside the tree stage's session
and then the flow's again. OpenSTA cannot take back an input delay with a
reference pin, so the reset ports kept the tester's 10 ns input delay and
the functional bound from them read -13 ns; sign-off's ``sdc.tcl`` stops
there on purpose. Hence the session of its own.

Flow
----

The tree stage's own lines::

   base:  scan_reorder: 8 scan_in port buffers added
          shift_hold: before the repair: worst slack min -0.670
          [INFO RSZ-0032] Inserted 97 hold buffers.
          shift_hold: after the repair: worst slack min 0.150
   B:     scan_reorder: 8 scan_in port buffers added
          shift_hold: before the repair: worst slack min -0.474
          [INFO RSZ-0032] Inserted 77 hold buffers.
          shift_hold: after the repair: worst slack min 0.150

Global route ended with 17,112 overflow in the base (run 034: 16,993) and
20,508 in revision B (run 033: 18,662)::

   base:
   met1            186488        126958           68.08%             4 /  1 / 5478
   met2            194611        146856           75.46%             1 /  3 / 6959
   met3            211823        142693           67.36%             5 /  1 / 2021
   met4            128598         63116           49.08%             1 /  2 / 2175
   met5             30617         15575           50.87%             2 /  0 / 479
   Total           752137        495198           65.84%            13 /  7 / 17112
   B:
   met1            161939        119350           73.70%             5 /  1 / 6645
   met2            172783        142395           82.41%             1 /  3 / 7798
   met3            189734        136240           71.81%             6 /  1 / 2162
   met4            114379         65301           57.09%             1 /  3 / 3619
   met5             27077         14351           53.00%             2 /  0 / 284
   Total           665912        477637           71.73%            15 /  8 / 20508

Where the overflow lies
-----------------------

Run 035's congestion reports put 91% of the reported overflow on tiles where
the direction has no track: 15,417 of 16,964 in the base (8,216 over the
north row, 4,772 over the CLUTs, 2,193 over the south row) from 262 nets, and
17,918 of 19,708 in revision B (7,282, 5,052 and 5,368) from 301 nets. The
congestion report of run 034's global route (base), read net by net, put
15,200 of its 16,993 overflow on tiles over the macros:
8,060 over the north row, 4,750 over the CLUTs and 2,350 over the south row,
and only about 2,000 in the band and the channels. 273 nets make the part over the macros;
most join a cell in the west part of the band (x 800 to 1,000 um) to one in
the strip north of the CLUTs (x 1,500 to 1,650 um), both at y 850 to 920 um,
and went round over the north row because the strip had no track left. The
cut that binds is the CLUT column's west edge: 554 nets (base) and 576
(revision B) join band cells on its two sides after run 035's tree, and the
strip (94.06 um) and the CLUT channel (51.0 um) together have about 680
horizontal tracks (specification, Wire budgets). On run 034's tree, 316 of
them joined the west band to the strip; about 160 of those come from the
27,500 um2 of plane 0's pixel buffer that the placer spreads into the strip,
and about 100 are the line buffers' read data on their way to the read
multiplexers.

A probe kept the units that work west of the CLUTs (the pixel buffers,
fetch arbiter, decoders, list processors, list buffers, registers and APB
bridge; then plane 0's pixel buffer alone) in a placement region over the
band west of the CLUTs, of the inclusive kind, so that the others could still
use it. Global placement stopped both times. With the eleven units the
region itself overflowed, with 313,446 um2 of its 530,472 um2 counted as
fixed (``Utilization: 141.803 %``); with plane 0's pixel buffer alone the
rest of the core did::

   [INFO GPL-0015] Region area:                3199005.600 um^2
   [INFO GPL-0017] Fixed instances area:       2965105.021 um^2
   [INFO GPL-0018] Movable instances area:     396438.253 um^2
   [ERROR GPL-0301] Utilization 169.490 % exceeds 100%.

The placer takes the region's area away from every cell outside the group,
as for an exclusive region, so the rest of the band (about 234,000 um2 for
396,000 um2 of cells) overflows. An exclusive region would push the clock,
glue and CLUT-queue logic now in the west band into the strip and the east
column, which are as full. The probe is not in the flow.

The base (eight threads)
------------------------

Three passes of detailed routing left 152,599, 108,467 and 104,033
violations (run 034: 154,233, 106,794 and 105,134). Whole sign-off of the
base at commit ad20982, both modes, ``--record``::

   SIGNOFF OPEN misty_dc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ================== ==================
Figure (sign-off, base)           Run 034            Run 035
================================= ================== ==================
Router violations                 19,865             19,615
Shorts (routing check)            11,706             11,826
DRC violations                    26,749             26,836
Nets breaking an antenna rule     399                402
LVS shorts                        1,377              1,458
Setup, func, ss_100C_1v60         -2.99 ns (724)     -2.55 ns (909)
Hold, func, ss / ff               -0.29 / -0.16 ns   -0.18 / -0.15 ns
                                  (3 / 8)            (2 / 3)
Recovery, func, ss_100C_1v60      passes             -1.97 ns (6)
Hold, shift, ss_100C_1v60         -1.71 ns (10)      -0.69 ns (6)
Removal, shift, ss_100C_1v60      -0.92 ns (64)      passes
Port buffers                      7 scan_in ports    passes
                                  without one
Port-register skew, func          clk_core 0.501 ns  clk_pix 0.517 ns
                                  (1), clk_pix       (25 of 27)
                                  0.537 ns (15)
Port-register skew, shift,        1.69 ns            1.46 ns
clk_pix (limit 1.2 ns)
Clock-pin slew at typical         1.98 ns, 1,894     1.73 ns, 1,849
                                  over               over
Pins over the slew limit (ss)     3,515              3,428
Static IR drop                    1.34%              1.34%
Cell area                         554,532 um2        555,027 um2
================================= ================== ==================

Removal in shift and the ``scan_in`` port buffers are closed. The new
recovery miss in func is at the pixel domain's reset synchronizers against
``rst_pix_n``: the port sits on the east edge and its buffer beside the
synchronizers in the west part of the band, 1,640 um away, so the port's
wire took 1.0 pF on the detoured route (4.46 ns, slew 3.96 ns), and the
shift pass's delay cells took 1.27 ns of the functional 5 ns bound from the
port. With placement parasitics the path had 0.59 ns to spare. The shift
hold misses left are at the output FIFO's write-pointer synchronizer, whose
clock pins see up to 1.73 ns of slew on the detoured ``clk_pix`` tree.

Own checks on the base, with sign-off's extraction unless marked placed:

============================== ===================================== =======
Check                          Figure                                Limit
============================== ===================================== =======
Clock insertion, skew (ss)     6.17 ns, 2.37 ns (run 034: 6.43,      3.5, 0.6
                               2.54); placed 3.94 ns, 0.84 ns
Clock-tree slew (ss)           2,367 of 15,713 pins over, worst      0.24 ns
                               2.52 ns (run 034: 2,402, 2.85 ns)
Band density, after the tree   71.1% (run 034: 71.0%)                62%
Band density, final            72.5% (run 034: 72.4%)                62%
Idle power                     41.5% (14.41 of 34.71 mW; run 034:    15%
                               41.7%)
Scan flush                     pass, 8 chains
============================== ===================================== =======

Where idle power goes, read on run 034's base (its idle power report by
group, and sign-off's typical extraction): the clock group took 11.70 of the
14.51 mW (switching 6.46 mW, internal 5.25 mW), sequential cells 1.87 mW and
combinational cells 0.94 mW. The ungated part of the core clock's tree
switches about 13.8 pF at 80 MHz (its leaf nets 12.4 pF, the trunk 1.3 pF),
and the 901 gate clones' clock pins take about 2.1 mW of internal power
(2.3 uW each); the gated branches do not toggle in idle. The architecture
hangs every inferred gate on the ungated tree (DR-16), so the tree that
reaches them and their own clock pins set a floor well above 15% of full
load.

Revision B (four threads)
-------------------------

Revision B now has run 034's tree as well (leaf buffers sized for their load,
``clk_apb`` and ``clk_pix`` balanced to the core clock). Three passes of
detailed routing left 175,085, 126,038 and 119,742 violations. Whole
sign-off at commit ad20982::

   SIGNOFF OPEN misty_dc_b (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ================== ==================
Figure (sign-off, revision B)     Run 033            Run 035
================================= ================== ==================
Global-route overflow             18,662             20,508
Router violations                 35,033             33,985
Shorts (routing check)            14,224             13,371
DRC violations                    30,013             30,945
Nets breaking an antenna rule     413                377
LVS shorts                        1,315              1,352
Setup, func, ss_100C_1v60         -6.18 ns (180)     -3.41 ns (248)
Hold, func, ss / ff               -0.20 / -0.10 ns   -0.13 / -0.08 ns
                                  (4 / 7)            (2 / 3)
Recovery, func, ss_100C_1v60      passes             -0.86 ns (6)
Hold, shift, ss_100C_1v60         -1.97 ns (232)     -0.81 ns (29)
Removal, shift, ss_100C_1v60      -2.42 ns (43)      passes
Port buffers                      6 scan_in ports    passes
                                  without one
Port-register skew, func, clk_pix 1.18 ns            1.06 ns
Clock-pin slew at typical         2.11 ns, 1,606     1.89 ns, 1,689
                                  over               over
Pins over the slew limit (ss)     3,576              3,473
Static IR drop                    1.65%              1.59%
Cell area                         556,629 um2        551,629 um2
================================= ================== ==================

Own checks on revision B:

============================== ===================================== =======
Check                          Figure                                Limit
============================== ===================================== =======
Clock insertion, skew (ss)     5.39 ns, 1.36 ns (run 033: 4.75,      3.5, 0.6
                               0.95); placed 3.86 ns, 1.00 ns (run
                               033: 3.81, 0.80)
Clock-tree slew (ss)           2,353 of 15,415 pins over, worst      0.24 ns
                               2.77 ns (run 033: 2,216, 3.07 ns)
Band density, after the tree   75.1% (run 033: 75.7%)                66%
Band density, final            76.6% (run 033: 77.3%)                66%
Idle power                     41.9% (13.96 of 33.33 mW; run 033:    15%
                               44.6%)
Scan flush                     pass, 8 chains
============================== ===================================== =======

On revision B run 034's leaf sizing costs 0.20 ns of placed skew (0.80 to
1.00 ns) and 0.64 ns of extracted insertion, and saves 2.7 points of idle
power, as it did on the base.

The base rebuilt
----------------

After run 036 the base was built again from run 030's placement with the
tree stage of commit ad20982 (the flow at d50625b, eight threads). Global
route (17,112) and the three passes of detailed routing (152,599, 108,467
and 104,033) came out as in run 035, and the whole sign-off at commit
6074e73 gave the same verdict and the same figures as at ad20982, but for
the time that the RTL simulation took, so the results repeat at a fixed
thread count. The hand-off views and the base's figures in the documents come
from that rebuild. Its slow Liberty model gives ``rst_pix_n`` 1.0046 pF, as
in run 034, and the AXI inputs up to 0.30 pF (``axi_arready``).

Sign-off with ``--release`` on both revisions' layouts, each in its own
output folder::

   revision B, commit d50625b: SIGNOFF FAIL misty_dc_b (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   base, commit 6074e73: SIGNOFF FAIL misty_dc (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Not checked in this run: the hand-off models of run 035's first base build
were overwritten by run 036's before they were read; the rebuild's stand in
for them.
