Run 021: a whole sign-off run on the clock-tree database
========================================================

No database has been routed yet, so the whole ``signoff run`` was pointed at
run 006's base revision after the clock tree (build/flow/r06, drawn trunk,
no scan) to learn every open item at once::

   signoff run signoff/misty_dc.toml -D revision=r06s -D synthesis=r06s -D stage=4_cts --out build/signoff/whole_r06

(``r06s`` names a link to run 006's results folder.) It ended::

   SIGNOFF FAIL misty_dc (not signed off): 12 passed; failed: rtl, structure, grid, routing, antenna, power, ir,
   drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

========================= ====================================================
Check                     Outcome and cause
========================= ====================================================
lock, design, bench       pass; bench_lost_pixels 0
coverage, mutants         pass; four survivors, explained in the verification
                          plan
gatesim                   pass, 24 of 24, on the synthesized and the tree's
                          netlists
size, equiv, macros       pass; 46,416 synthesized cells
crossings, placement      pass, 8 of 8 and 4 of 4
goals                     pass
rtl                       1,432 of 10,846 registers differ: the database was
                          synthesized before the fetch arbiter's idle hold
                          (run 020), so it is older than the RTL
structure                 the database has no scan: scan inputs unread, scan
                          outputs constant, no lockup latch
grid                      15,208 supply pins of the tree's cells on no net,
                          and a plane gate placed by the drawn trunk whose
                          rail shorts VDD to VSS
routing, antenna          no routed net
parasitics and the        extraction found no routed net
timing group, power, ir
drc, lvs                  no GDS
record                    no runs/signoff.csv row
========================= ====================================================

The flow now runs ``global_connect`` after the tree, which ties the missing
supply pins. The trunk's gate placement stays open, and the stock tree is the
flow's default. The other failures all wait for a routed database.
