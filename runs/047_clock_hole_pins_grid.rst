Run 047: north pins clear of the clock hole (stopped in detailed routing)
=========================================================================

``make signoff ROUTE_WITH_OVERFLOW=1`` at commit ac025df, in the project's
build folder (base at eight threads, revision B at four): run 046's flow with
the north pins laid out clear of the clock hole. Global routing after the
tree ended with 5,722 overflow in the base and 5,872 in revision B (run 046:
6,026 and 5,066; only the pins had changed, so the difference is the router's
response to a slightly different placement)::

   Total           857027        444721           51.89%            15 / 15 / 5722
   Total           754473        431917           57.25%            16 / 15 / 5872

CI at the same commit (``.ci/run`` in a fresh clone with an empty HOME)
failed in the flow's own check after global placement of revision B::

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_516_1_11008/VGND at location (756.470um, 1417.411um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
     FAIL  VSS grid reaches every fixed instance and pin

The rows of the clock hole in the north edge channel (x 742.4 to 765.9 um)
get a VSS and a VDD met4 strap of their own from the grid, which reach no
ring; they are joined only where a met5 strap of the same net crosses them.
With the met5 straps of the two nets 27.2 um apart (runs 045 to 047), a VDD
strap crossed the channel at y 1,428 um and no VSS strap did, so the hole's
VSS rails, and the trunk's first buffer in it, floated. The first grid, with
met4 straps every 13.57 um, had regular straps of both nets through the hole
and no such straps of its own. Run 045's and run 046's floorplans have the
same fault; their global-route figures stand, their layouts would not have
passed the grid check.

The fix (commit 67dece4): the met5 straps of a pitch now stand as a VSS/VDD
pair 6.8 um apart (edge to edge), still one pair every 54.4 um, and the
offset puts one pair along the middle of the north edge channel (VSS at
1,422.32 to 1,425.52 um, VDD at 1,432.32 to 1,435.52 um), where it crosses
both of the hole's straps. A grid rebuilt on revision B's floorplan with that
script passes ``check_power_grid`` on both nets; with the grid of runs 045 to
047 the same probe reproduces CI's VSS failure, and with a pair at the old
offset VDD floats instead. Run 047 was stopped; run 048 builds commit 67dece4.

Extra iterations on the new grid
--------------------------------

The global router keeps the solution of its last extra iteration, and the
flow stops at the tenth (run 042). On run 047's database of revision B after
the tree, the flow's hook, pin access and global route with twenty extra
iterations at three threads ended with 29,207 overflow, against 5,872 after
ten in the run itself, so the count of ten stands on the new grid too::

   Total           754473        475725           63.05%            27 / 31 / 29207
