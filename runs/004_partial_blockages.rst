Run 004: partial blockages and a lower density stall global placement
=====================================================================

Four placements tried to keep logic out of the places that run 003's global
route showed full: the edge channels (max density 5%), the AXI channel
(20%), the strips above and below the CLUTs (30%), and a lower target
density. None of them legalized::

   [INFO GPL-0101]    Iter: 738, overflow: 0.194, keep resizer changes at: 1, HPWL: 1709334461
   [INFO GPL-1014] Final placement area: 586930.71 (+40.90%)
   [ERROR DPL-0036] Detailed placement failed.

=========== ========= ================ ============== =========== ===================
Attempt     Revision  Target density   Routability    GP overflow Result
=========== ========= ================ ============== =========== ===================
strips      B         0.60             on             0.195       DPL-0036
strips      B         0.60             off            0.193       DPL-0036
all three   base      0.70             on             0.195       DPL-0036
all three   B         0.70             on             0.194       DPL-0036
=========== ========= ================ ============== =========== ===================

The partial blockages take about 190,000 um2 of B's 847,000 um2 of free core
away from the placer, which leaves 421,000 um2 of cells at 64% on average,
and the routability mode then inflated the cells by 41 to 57%. Global
placement stopped near 19% overflow, and the legalizer could not place the
cells that were still stacked. A target density of 0.60 is below what the
free area allows once the channels are blocked.

The partial blockages were taken out. The AXI channel got a plain placement
blockage instead (run 007), because its cells were what pushed the AXI nets
over the north row in run 003.
