Run 034: clk_apb and clk_pix balanced to the core clock, and the leaf buffers sized for their load
==================================================================================================

Run 033's sign-off found the paths from the APB domain into the core short
of hold in scan shift (239 endpoints, -1.91 ns in the base) and the core's
reset synchronizers short of removal against ``rst_apb_n`` (45, -2.73 ns).
Sign-off times the three clocks as one group in shift, and clk_apb's
registers saw their clock at 1.67 ns against the core clock's 4.16 ns (mean
arrivals at ss_100C_1v60): the specification asks for trees of similar
insertion, and the tree builder's clk_apb tree had only the root buffer and
its own levels. The flow's repair does not see these paths, because the
flow's constraints are functional, where the domains are asynchronous.

Change
------

flow/scripts/clock_balance.tcl, sourced after the tree and the SDC, adds
clock delay cells (clkdlybuf4s25_2) between the clk_apb and clk_pix ports
and their root buffers, one at a time while each brings the clock's mean
register arrival nearer the core clock's (placement parasitics, slow corner).
The first version put the cells after the root buffer, where a delay cell
drove clk_pix's long wire and moved its registers to 6.4 ns; they now stand
in front of it, so the clkbuf_16 still drives the tree. The run also takes
run 033's trial 7: each leaf-tree buffer is sized for its load where it
stands (specification, Clock gating and the clock tree).

Trial on run 033's placed base, with placement parasitics at
ss_100C_1v60 (``signoff``'s own reports were not run on it)::

   clock_balance: clk_apb from 1.733 to 3.683 ns with 4 delay cells, against the core clock's 3.590 ns
   clock_balance: clk_pix from 2.774 to 3.762 ns with 2 delay cells, against the core clock's 3.590 ns

=============================== ================ ================
Check (base, placed, ss)        Run 033's tree   With the balance
=============================== ================ ================
shift hold and removal misses   254, worst       37, worst
                                -2.06 ns         -0.66 ns
func setup, hold                -0.004, -0.128   -0.004, -0.128
=============================== ================ ================

The 37 left are the APB bridge's read-data and response registers, the
output FIFO's write-pointer synchronizer and the reset synchronizers against
their own reset ports.

The base (eight threads)
------------------------

The committed flow at e63e499 rebuilt the base from run 030's placement with
``ROUTE_WITH_OVERFLOW=1``::

   clock_leaves: 1466 registers, 16 SRAM clock pins, 200 inferred gates with 701 clones
   clock_leaves: 38 L0, 190 L1, 97 L2 buffers and 901 gates, 193 leaf buffers and 901 gate buffers
   clock_balance: clk_apb from 1.731 to 3.681 ns with 4 delay cells, against the core clock's 3.620 ns
   clock_balance: clk_pix from 2.769 to 3.758 ns with 2 delay cells, against the core clock's 3.620 ns

After the tree and repair the core clock's insertion and skew are 3.94 and
0.84 ns (placement parasitics; 3.89 and 0.76 ns in run 033), and the cells
take 554,577 um2 against run 033's 562,930 um2: clock buffers 27,411 um2
(37,173), hold buffers 9,489 um2 (8,268), delay cells 160 um2.

Global route ended with 16,993 overflow (run 033: 17,510)::

   met1            186488        126290           67.72%             4 /  1 / 5586
   met2            194611        146019           75.03%             1 /  5 / 6997
   met3            211823        142224           67.14%             7 /  1 / 1934
   met4            128598         63439           49.33%             2 /  2 / 2085
   met5             30617         15695           51.26%             2 /  0 / 391
   Total           752137        493667           65.64%            16 /  9 / 16993

and three passes of detailed routing left 154,233, 106,794 and 105,134
violations (run 033: 161,252, 110,512 and 107,293).

Whole sign-off of the base (commit e77bf78, both modes, ``--record``)::

   SIGNOFF OPEN misty_dc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

================================= ================ ================
Figure (sign-off, base)           Run 033          Run 034
================================= ================ ================
Router violations                 19,409           19,865
Shorts (routing check)                             11,706
DRC violations                    27,446           26,749
Nets breaking an antenna rule     392              399
LVS shorts                        1,400            1,377
Setup, func, ss_100C_1v60         -5.65 ns (793)   -2.99 ns (724)
Hold, func, ss / ff               -0.38 / -0.30 ns -0.29 / -0.16 ns
                                  (7 / 13)         (3 / 8)
Hold, shift, ss_100C_1v60         -1.91 ns (239)   -1.71 ns (10)
Removal, shift, ss_100C_1v60      -2.73 ns (45)    -0.92 ns (64)
Mean clock arrival, ss: core,     4.16, 1.67,      4.22, 3.58,
apb, pix                          3.46 ns          4.54 ns
Port-register skew, clk_core      passes           0.501 ns, one
                                                   register over 0.5
Port-register skew, clk_pix       passes           0.54 ns (15 of 27)
Clock-pin slew at typical         1.44 ns, 1,805   1.98 ns, 1,894
                                  over             over
Pins over the slew limit (ss)     3,479            3,515
Static IR drop                    1.39%            1.34%
Cell area                         562,675 um2      554,532 um2
================================= ================ ================

The shift-mode hold misses fell from 239 to 10 endpoints, all at the output
FIFO's write-pointer synchronizer. The removal misses against ``rst_apb_n``
stayed: the port's input is timed against the clock at the port, and the
APB domain's reset synchronizers now see their clock 1.9 ns later, so the
misses moved from the core's synchronizers to all of them, smaller (-0.92
against -2.73 ns) but more (64 against 45). The worst setup path now ends at
a gate clone's enable pin (``u_regs/line_event`` to ``u_mixer/_13056__c2``),
whose enable net reaches the clones across the band on a detoured route; the
same pin has the worst slew (11.0 ns). The clk_pix tree now arrives 0.3 ns
after the core clock and its port registers spread by 0.54 ns.

Own checks on the base, with sign-off's extraction:

============================== ===================================== =======
Check                          Figure                                Limit
============================== ===================================== =======
Clock insertion, skew (ss)     6.43 ns, 2.54 ns (run 033: 6.08,      3.5, 0.6
                               2.10)
Clock-tree slew (ss)           2,402 of 15,713 pins over, worst      0.24 ns
                               2.85 ns (run 033: 2,291, 2.12 ns)
Band density, after the tree   71.0% (run 033: 72.1%)                62%
Band density, final            72.4% (run 033: 73.5%)                62%
Idle power                     41.7% (14.51 of 34.77 mW; run 033:    15%
                               43.6%)
Scan flush                     pass
Pin check (with revision B of  pass
run 033)
============================== ===================================== =======

Smaller leaf buffers cost 0.35 ns of insertion and 0.44 ns of skew with
extraction on the detoured route, against 0.05 and 0.08 ns with placement
parasitics, and saved 1.9 points of idle power and 8,100 um2.

Revision B was not rebuilt with run 034's flow: its four-thread route takes
about two hours, more than this session had left. Its figures stay those of
run 033.

Sign-off with ``--release`` on the same layout (commit c60cf65, its own
output folder)::

   SIGNOFF FAIL misty_dc (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
