Run 041: the netlist mapped with ABC's other script (trial, not kept)
=====================================================================

The requirements plan about 37,000 cells as placed, and the netlist has
46,105 synthesized cells at ``DECODE_WIDTH`` 1, the narrowest decode width
that the architects accept. Flip-flops are 10,740 of them and 58% of the
cell area. Synthesis runs with ``ABC_AREA = 1``, whose ABC script
(``map -B 0.9`` with buffering and sizing) maps for delay, and with
``SYNTH_ARGS = -noabc`` and no adder map, because the stock settings built
slow ripple chains (flow/config.mk). This trial asked whether a
smaller netlist, with fewer nets to route, would route better in the band.

Synthesis alone
---------------

Each setting was synthesized in a clone of commit f26b30a with its own build
folder, and the netlist was counted from Yosys's statistics (standard cells
only, the eight SRAMs left out)::

   ABC_AREA=1, -noabc (the flow)      46,105 cells   397,037 um2
   ABC_AREA=1, without -noabc         42,190 cells   382,905 um2
   ABC_AREA=0, without -noabc         36,870 cells   414,655 um2
   ABC_AREA=0, -noabc                 29,798 cells   383,299 um2

The last setting, ABC's other script (``&nf`` mapping repeated with
``&syn2`` and ``&synch2``), gives 35% fewer cells and 3.5% less area, with
the same 10,740 flip-flops: the logic cells fall from about 35,400 to about
19,100, chiefly inverters (3,023 to 475) and small gates. That netlist went
through both revisions' flows, from synthesis through the tree stage and
ORFS's global route with ``ROUTE_WITH_OVERFLOW=1``, at the usual thread
counts, and the runs were stopped once global routing had reported.

Result
------

The outline follows the scan-replaced cell area at 42% and 47% (specification,
Floorplan), so the smaller netlist also gets a smaller core: 2,240.20 x
1,411.68 um in place of 2,240.20 x 1,428.00 um, and revision B 2,159.70 um
wide in place of 2,155.56 um. The band's free area shrinks with it, while the
tree, the repair and the taps take about what they took before.

=============================================== ============= =============
After the tree and at global route              Base          Revision B
=============================================== ============= =============
band density after the tree, run 039            71.2%         74.9%
band density after the tree, trial              73.4%         77.7%
worst setup slack after the tree, run 039 (ns)  +0.054        +0.115
worst setup slack after the tree, trial (ns)    +0.006        -0.237
routed nets, run 039                            51,414        50,998
routed nets, trial                              34,897        34,872
global-route wire length, run 039 (um)          4,690,468     4,585,070
global-route wire length, trial (um)            4,758,364     5,163,318
global-route overflow, run 039                  13,374        15,490
global-route overflow, trial                    24,275        46,137
=============================================== ============= =============

A third fewer nets came with the same wire length or more: the wire is in
the long nets between the units, the buses to the SRAMs and across the CLUT
column, which a different mapping of the logic does not shorten, and it now
had less room. In revision B the global router also warned of a capacity
that wrapped round in one tile::

   [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65527

The trial was not kept, and synthesis is unchanged. Two settings, the
netlist's size and the outline derived from it, cannot be moved apart,
because the starting utilization is a target: a smaller netlist helps
routing only where it takes less wire, not fewer cells. The trial's build
folder was removed after the figures were taken from its logs.
