Run 051: how much the antenna diodes cost the router (trials), and detailed routing without the pass limit
==========================================================================================================

Run 050's router violations gather at the band's top beside the AXI
channel's mouth, where one 200 x 100 um tile of the base held 1,005 antenna
diodes among 19,132 um2 of cells; the repair after global routing
(flow/scripts/global_route_post.tcl, ``repair_antennas -iterations 5
-ratio_margin 30``) had put 7,577 diodes into the base and 7,335 into
revision B. The question was how much of the routing misses those diodes
cause, and so whether fewer repair rounds pay.

Method: run 050's revision B after the tree (its 4_cts.odb and every earlier
result copied with their stamps into worktrees at commit faf7a98), with one
change to the repair, then the flow's own global route, three passes of
detailed routing, fill and GDS (``make flow-final REVISION=b
ROUTE_WITH_OVERFLOW=1``, four threads), and sign-off's ``routing``,
``antenna``, ``drc`` and ``lvs`` checks on each (``signoff run
signoff/misty_dc_b.toml --only routing,antenna,drc,lvs``, own ``--out``).
Global route is the same in all three, since the repair runs after it.

========================================== ================== ================== ==================
Revision B, run 050's tree                 five rounds (050)  one round          no repair
========================================== ================== ================== ==================
diodes                                     7,335              3,721              0
nets over the ratio after the repair (a)   51                 340                955
router's own count, passes 1 / 2 / 3       47,141 / 23,616 /  40,439 / 19,022 /  37,912 / 17,583 /
                                           21,828             18,485             16,139
sign-off: router violations                14,035             13,380             13,086
sign-off: shorts                           7,275              6,214              5,068
sign-off: DRC violations                   5,442              4,898              4,581
sign-off: nets breaking an antenna rule    150                396                888
sign-off: LVS shorts                       1,336              1,316              1,379
sign-off: wires touching an SRAM's met2    447                151                148
sign-off: wire length (um)                 2,911,202          2,857,346          2,805,485
========================================== ================== ================== ==================

(a) the repair's own check on the global route's wires (ANT-0002).

Without any diode the router ends with 26% fewer violations of its own
count, and sign-off's router violations fall by 7% and its DRC violations by
16%, but 888 nets break an antenna rule in place of 150. One round takes
about half of that gain and leaves 396 antenna nets. The diodes are
therefore a part of the routing misses, not their cause: most of the 13,000
to 14,000 violations remain without them. The repair keeps its five rounds;
fewer diodes are worth having once the route is otherwise clean, and the
nets that collect them (the AXI read data through the AXI channel, up to 32
diodes on one net in the base) are where a jumper or a buffer would serve
better.

Detailed routing without the pass limit
---------------------------------------

Run 050's revision B after global routing (its 5_1_grt.odb) was routed by
ORFS's detailed-route step without ``DETAILED_ROUTE_END_ITERATION``, at three
threads and a lower priority, beside the other work, in a folder of its own
(it was held for 32 minutes while CI ran). Its first passes gave exactly run
050's counts.

======= ================== ================= =======================
Pass    Router's own count Elapsed (min) (a) Note
======= ================== ================= =======================
1       47,141             58.6              run 050's figure
2       23,616             18.6              run 050's figure
3       21,828             16.2              run 050's figure, where
                                            the flow stopped
4       9,282              20.4
5       4,520              9.7
6       3,013              5.7
7       2,124              5.3
8       1,593              6.5
9       1,435              5.5
10      1,225              6.8
11      937                5.9
12      797                8.3
13      666                8.2
14      606                6.1
15      578                6.9
16      563                6.4
17      546                6.4               lowest
18      675                2.9
19      558                8.7               stopped here
======= ================== ================= =======================

(a) three threads beside run 052 and CI; pass 1 includes the 32 minutes for
which the job was held.

The three-pass limit, not the global route alone, left most of the router
violations that sign-off has reported since run 027: the router's later
passes, which rip up and reroute with other costs, took the count from
21,828 to under a thousand in eight more passes, at five to ten minutes a
pass at three threads, and then levelled off between 546 and 675 from pass
15 on. The job was stopped by hand after pass 19 (558) at the end of the
session, before the router's own end, so no database was written and the
route was not signed off. The router's table after pass 19, by type and
layer::

   Viol/Layer        met1   met2   met3   met4   met5
   Metal Spacing       22      0      3      7     50
   Short               30    121    195    129      1

Most of what is left are shorts on met2 to met4, where the global route's
overflow lies, not the met1 congestion of the cells' pins that dominated
after three passes. Where they lie on the die was not read. The flow now
lets detailed routing run to the
router's own end with ``ROUTE_WITH_OVERFLOW=1`` too (commit cd8e281); no
full build has used it yet.
