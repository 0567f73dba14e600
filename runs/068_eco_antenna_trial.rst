Run 068: antenna repair after detailed routing on revision B (trial, not kept)
==============================================================================

219 nets of revision B's route of run 060 break an antenna rule. The flow
repairs antennas with diodes and jumpers after global routing (five
rounds), when the wires are still guides; what the detailed route then
lays differs, and 191 nets more than the 28 left at global routing break
the rule on the final route. ORFS can repair them after detailed routing
(``SKIP_ANTENNA_REPAIR_POST_DRT=0``): ``repair_antennas`` on the routed
wires, then the detailed router again. A change to the route stage would
route both revisions again from the global route (hours each), so the
trial used the ECO round's structure, which starts from the final
database in a variant of its own.

Change
------

``ECO_REPAIR=antenna`` (``flow/scripts/eco.tcl``): the round changes no
cell, keeps every wire, routes the block globally for guides, and hands the
database to ORFS's detailed route step, which this time repairs antennas
after routing, ``ECO_ANTENNA_ROUNDS`` times at most
(``MAX_REPAIR_ANTENNAS_ITER_DRT``). Revision B of run 060, seven threads,
in the trial build folder of run 067.

A first start with three rounds was stopped in its first round's route and
started again with one round, which gives the same route up to that point
(the two logs agree pass for pass as far as the first start went, the
fourth pass after the repair).

Results
-------

The detailed route of the kept wires, before any repair (twenty passes,
515 s in the first start and 582 s in the second): the router's own count
read 74 at first, 44 at its lowest (from about the ninth report) and 51 at
the end. A route of the unchanged database thus removes a third of what run
060's route left.

The repair then found 219 antenna violations
(``[INFO GRT-0012] Found 219 antenna violations.``), warned
``[WARNING GRT-0243] Unable to repair antennas on net with diodes.``,
legalized 282 cells by diamond search (no failure) and inserted 522 diodes
(``[INFO GRT-0015] Inserted 522 diodes.``). The detailed route that
followed ran like a first route, not like an incremental one:

==================================== ===========================================
Passes after the repair              router's own count
==================================== ===========================================
1 to 5                               26,544 / 11,257 / 10,351 / 4,151 / 2,690
6 to 12                              2,091 / 1,902 / 1,801 / 1,698 / 1,496 /
                                     1,021 / 786
13 to 15                             638 / 619 / 516
==================================== ===========================================

The passes took up to about 20 minutes each beside run 066's own checks and
a CI run. After the fifteenth pass, at 01:09, ten times the count that the
route began the round with, the run was stopped: the remaining five passes
would have taken about an hour and could not come near 51. No database of
the round was written (ORFS writes it after the last route), so the antenna
count after the repair and sign-off's figures of the round were not
measured.

Finding
-------

One round of antenna repair after the detailed route costs revision B a
route from the start: the 522 diodes and the 282 cells legalized with them, in a band that holds 76% of its free area in cells, disturb the
wires round them so that the first pass after the repair counts 26,544
violations, against 51 before it. The change is not kept as the flow's
route; the round keeps the mode (opt-in) with one round as its default, and
the antenna misses stay in ``signoff/pending``. What the trial does show is
that the route of run 060's kept wires, run again with no change, falls
from 74 to 51.
