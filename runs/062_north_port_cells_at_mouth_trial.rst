Run 062: the north ports' cells at the AXI channel's mouth (trial at global route, not kept)
============================================================================================

The north pins stand over the AXI channel, which is routing only, so the
legal sites nearest to them are the clock hole under ``clk_core`` and the
north driver rows beyond 30 um on either side of the channel. On run 060's
placement of revision B (the same as run 057's), 83 port buffers of the
north pins lay in the north driver rows after detailed placement, and after
the tree 46 output buffers and 46 hold cells (``dlygate4sd3_1``, which the
tree stage's hold repair puts at the input pins) did, between x = 600 and
870 um. Their nets to the band are the ones that global routing ran across
the north macros and that the router could not finish in run 057.

Change tried
------------

A script sourced by the placement hooks wrapped ``detailed_placement`` so
that, before every legalization, each buffer or delay cell on a north pin's
net, or on a single-load chain of them behind it, that lay above the band
was moved to the band's top edge under the channel, spread across the
channel's width. Legalization then put them in the band at the channel's
mouth, so that each pin's net runs down the channel. The trial ran the
placement, tree and global route stages of revision B at three threads
from run 060's global placement (whose database it gave again bit for bit,
checksum 5546fa71 at three threads as at four), in a build folder of its
own, beside run 060's detailed routes, and was stopped during antenna
repair.

The wrapper moved 95 cells at detailed placement, 42 and 82 in the tree
stage, 37 in the shift-hold step and 40 and 33 in the repair after global
routing, each time the cells that the repair had just added at the pins.
After the tree all 109 cells on the north pins' nets lay in the band.

Figures (revision B, first global route after the tree)
-------------------------------------------------------

================================== =================== ===================
Figure                             Run 060             Trial
================================== =================== ===================
total overflow                     652                 732
met1 / met2 / met3 / met4 / met5   163 / 136 / 175 /   204 / 180 / 203 /
                                   160 / 18            107 / 38
report overflow, north edge        72                  23
channel
over line buffer 0's second and    37                  5
third macros
over line buffer 0's first macro   58                  124
band west of the CLUTs             158 (H 106)         356 (H 250)
band density after the tree        73.9%               74.2%
================================== =================== ===================

The north edge channel and the macros east of the channel lost most of their
overflow, as intended, but about 110 cells more at the mouth, in a band at
74% density, pushed the fetch arbiter's cells apart, and the horizontal
overflow at the band's top edge west of the mouth (x = 600 to 800 um) and
over the first north macro's tiles beside it more than doubled. The change
is not kept. A variant that spreads the cells farther along the band's top
edge would run the pins' nets horizontally under the first two macros'
read edges, where the capture registers already are, and was not tried.
