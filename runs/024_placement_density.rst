Run 024: placement density and global routing of the base
==========================================================

The base was placed again from the committed floorplan with the tree
settings of run 023, at several placement densities, and one placement went
on to global routing with overflow allowed (10 extra iterations), to see
where the routing runs short.

The routability mode of the placer reported 70% of all tiles overflowed,
most of them over the macros, where only met5 is free. It inflated cells
everywhere, could not reach its target and fell back to an early iterate::

   [INFO GPL-0042] Number of overflowed tiles: 45825 (69.86%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-0101]    Iter: 980, overflow: 0.193, keep resizer changes at: 1, HPWL: 2198441017

The density target then made no difference. Without the routability mode
the placer spreads the cells to its target::

   [INFO GPL-1002] Placed Cell Area            517985.8754
   [INFO GPL-1003] Available Free Area         819798.7520
   [INFO GPL-1004] Minimum Feasible Density        0.5900 (cell_area / free_area)

==================== ========= =========== ============ ========== =========== =========
Try (base)           Density   Routability Band west    East       Setup after Cell area
                                           of the CLUTs column     the tree    um2
==================== ========= =========== ============ ========== =========== =========
p1                   0.65      on          78.1%        52.9%      -1.25 ns    589,206
p2                   0.62      on          77.1%        52.5%      -0.87 ns    588,180
p3                   0.62      off         74.9%        65.0%      -1.14 ns    588,248
p4                   0.66      off         80.2%        68.0%      -2.55 ns    591,521
==================== ========= =========== ============ ========== =========== =========

Densities are cell and tap area over the region's area after the tree and
repair. The flow now places at 0.62 without the routability mode.

Global routing of p1 shows that the layout is short of tracks as a whole,
not only in the band. Total demand reached 95% of the derated supply, and
met1 was over its supply::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            146953        183340          124.76%            10 /  1 / 67572
   met2            163482        151716           92.80%             2 /  7 / 21718
   met3            179692        165241           91.96%            10 /  2 / 25329
   met4            110748         73235           66.13%             2 /  7 / 11215
   met5             26129         21087           80.70%             3 /  1 / 3616
   Total           627004        594619           94.83%            27 / 18 / 129450

   [INFO GRT-0018] Total wirelength: 5647857 um

The macros cover two thirds of the core and block met1 to met4, so the
logic's wires must fit in the other third. Of the 20,000 overflow markers
in the report (its limit), 14,000 lie in tiles with no capacity: over the
CLUTs in the band and across the two macro rows, where no vertical layer is
free. The nets that cross the rows reach the read ports on the far side of
the line buffers and the capture registers in the edge channels.

By driver, the clock tree has the most wire (573 mm of 3,227 mm of
half-perimeter length after the tree in run 025), then plane 0's pixel
return buffer (269 mm), the line buffers' SRAM nets (490 mm for 1,400 nets)
and the mixer (250 mm).

Detailed routing was not started from p1.
