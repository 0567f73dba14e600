Run 039: make signoff from a clean checkout
===========================================

Every figure since run 037 came from databases that earlier sessions of the
flow had made stage by stage, starting from run 030's placements. This run
rebuilds both revisions from nothing: a fresh clone of commit d05a093 with an
empty build folder, and one command, ``make signoff
ROUTE_WITH_OVERFLOW=1``, which synthesizes, lays out and routes both
revisions to GDS, runs the whole sign-off of each with its record, writes the
hand-off views, and then runs the project's own checks.

Changes before the run
----------------------

- ``make signoff`` runs the two revisions side by side (commit 86b978b): the
  base's synthesis first, which revision B copies, then the base at eight
  threads and revision B at four as two jobs, each revision's own steps one
  at a time, and the own checks last, since they read both. Before, the
  target ran the revisions in sequence; the steps of this run add up to
  about 4 h 10 min that way, and side by side the whole took 2 h 44 min on
  this machine.
- flow/scripts/shift_hold.tcl, the tree stage's hold repair under the
  ``shift`` constraints, now applies the platform's dont-use list, as the
  flow's own stages and the ECO round do (commit d05a093). Run 038 found it
  missing; run 037's final databases held no dont-use cell.

Timeline (machine clock)
------------------------

========================================= ========= ==========
Step                                      Base      Revision B
========================================= ========= ==========
start                                     21:26:42  21:26:42
synthesis done                            21:27:05  21:27:08
placement done                            21:32:20  21:32:30
tree stage done (with shift hold repair)  21:34:56  21:35:17
global route done (overflow left in it)   21:51:56  21:56:26
detailed route done (three passes)        22:29:25  23:14:40
fill, final report and GDS done           22:31:05  23:16:31
sign-off done (report.json)               22:45:43  23:32:56
hand-off views done                       22:53:31  23:41:16
own checks done (both revisions)          00:10:44  00:10:44
========================================= ========= ==========

The detailed router took 37 min 24 s at eight threads (base) and 78 min 8 s
at four (revision B), from ORFS's own step logs.

Result
------

Both revisions give back run 037's layouts and figures exactly:

- Global route: 13,374 (base) and 15,490 (revision B) overflow, the same
  congestion table line for line (``Total 822218 490022 59.60% 15 / 9 /
  13374`` in the base).
- Sign-off: SIGNOFF OPEN on both, with every figure in report.json equal to
  run 037's (compared figure by figure with the reports of run 037's
  sign-off at 4c95ebf), except the bench's run time; the same items fail
  with the same text. 21 checks passed on each, against 22 in run 037: the
  clone lies outside the project's workspace, where the specification's
  locked originals are not beside it, so the ``lock`` check had nothing to
  compare and gave N/A. ``signoff lock`` in the project's checkout passes.
  ``record`` wrote its 14 figures a revision into runs/signoff.csv, and the
  file came out unchanged (``git status`` clean in the clone).
- Own checks: the floorplan check (both revisions), the reset X-check, the
  pin check and the scan flush through all eight chains of both revisions
  pass; band density, clock insertion and skew, clock-tree slew and idle
  power fail, as in run 037. Their logs are line for line equal to run
  037's (paths aside): insertion and skew 5.930 and 2.226 ns (base) and
  5.331 and 1.751 ns (revision B), 2,518 and 2,444 clock-tree pins over 0.24
  ns, idle power 41.9% and 41.4%. ``make signoff`` therefore ends with
  ``own-checks: FAIL`` naming those checks, and exits with an error.
- Hand-off views: the LEF, netlist, slow Liberty, SDCs, pin order and power
  figures of both revisions are byte for byte equal to run 037's; the SPEF
  copies differ only in their date line; the GDS files hold the same records
  (10,920,814 in the base, 10,998,352 in revision B) apart from the
  timestamps in the library and structure headers (a record-by-record
  comparison); the base's fast Liberty lists two of a pin's arcs in the other
  order, with the same values, and revision B's is byte for byte equal.

A fresh clone of commit 6228d7a over this build folder redoes nothing:
``make -n flow-final ROUTE_WITH_OVERFLOW=1`` says every stage of both
revisions is up to date. The build folder of this run is now the project's.

What was not run
----------------

``make signoff`` was not run with ``ECO=1``, and sign-off was not run with
``--release`` on this run's databases (run 037's result, SIGNOFF FAIL with 23
passed on each, stands for the same layouts). The CI command (.ci/run) passed
in a fresh clone with an empty HOME at commit 6228d7a.
