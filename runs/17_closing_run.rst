Record 17: the base's closing run from an empty build folder
============================================================

The base's database that passed ``signoff`` (run r17, record 16) came from two runs of two flow commits. The closing run is
``make signoff SIGNOFF_RECORD=--record`` of one commit in a clean clone with an empty build folder: every stage, the
whole ``signoff`` run and the project's own checks in one command.

Run r18: lost in the detailed route
-----------------------------------

Run r18 was ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of commit 297e36c (fast-forwarded during its
synthesis to commit 4b217ef, which changed only the scan-shift check and its failure case). Its stages repeated run
r16's figures: placement 15,099 um² (45%) at +32.2 ps, clock tree SS setup -8.6 ps and SS hold +6.4 ps, and 39,892
markers after the router's pass 0 (run r16: 39,892). The machine was replaced during the detailed route, and the
build folder went with it.

Run r20
-------

``make signoff SIGNOFF_RECORD=--record`` in a clean clone of commit d56c6a4 on the new machine, build folder a new
empty folder, started at 02:38 UTC. Commit d56c6a4 differs from run r17's flow (commit 6ce29a9) in documents, the
own checks' scripts and the final revision's make targets; the RTL is commit 95614b1's. The final revision's runs
r21 and r22 (record 18) and a CI run ran beside its stages before the detailed route, and nothing beside the route.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Run r20
     - Run r16 (records 15 and 16)
   * - Placement
     - 15,099 um² (45%), +32.2 ps
     - 15,099 um² (45%), +32.2 ps
   * - Clock tree
     - SS setup -8.6 ps (TNS -18.4 ps), SS hold +6.4 ps, FF hold +13.3 ps
     - -8.6 ps (TNS -18.4 ps), FF hold +13.3 ps
   * - Global route, before repair
     - SS setup -156.2 ps (TNS -35,205.5 ps), SS hold -71.7 ps, FF hold -73.4 ps
     - not recorded
   * - Global route, first repair round
     - SS setup -24.8 ps (TNS -58.0 ps), FF hold +11.6 ps
     - not recorded in the runs table
   * - Global route, second round
     - SS setup -10.2 ps (TNS -31.4 ps), FF hold +13.0 ps
     - -10.2 ps (TNS -31.4 ps), FF hold +13.0 ps
   * - Shift-mode stage
     - shift-mode hold +26.5 ps at SS, +15.3 ps at FF after repair
     - (record 16)

The stages' ends, from their databases' times: synthesis 5 min 19 s, floorplan to placement 8 min 19 s, scan
stitching 2 min 20 s, clock tree 31 min, the first global-route round 1 h 15 min 51 s (the log stood at the slow
corner's report line after ``repair_design``'s changes were legalized and routed again for some 50 minutes), the second round 9 min 42 s and
the shift-mode stage 2 min 40 s. The detailed route started at 04:53:50.

The detailed route ended clean after pass 7, with every pass's marker count equal to run r16's, the same
1,251,576 um of wire and 1,555,704 vias (``runs/reports/r20_route_summary.txt``). It took 3 h 3 min 3 s on 14
threads against run r16's 1 h 33 min 22 s, with a peak of 44.1 GB (run r16: 45.3 GB):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pass
     - Markers, run r20
     - Time, run r20
     - Markers, run r16
     - Time, run r16
   * - 0
     - 39,892
     - 39 min 24 s
     - 39,892
     - 18 min 33 s
   * - 1
     - 8,145
     - 57 min 10 s
     - 8,145
     - 29 min 7 s
   * - 2
     - 6,934
     - 51 min 14 s
     - 6,934
     - 24 min 54 s
   * - 3
     - 243
     - 20 min 29 s
     - 243
     - 12 min 8 s
   * - 4
     - 17
     - 4 min 25 s
     - 17
     - 2 min 44 s
   * - 5
     - 4
     - 1 min 59 s
     - 4
     - 1 min 8 s
   * - 6
     - 4
     - 1 min 13 s
     - 4
     - 42 s
   * - 7
     - 0
     - 6 min 57 s
     - 0
     - 3 min 59 s

The router used 37 h 35 min of CPU time over the route, 12.3 threads busy on average. With the same work pass by
pass, each pass took 1.6 to 2.1 times run r16's time, so this machine's cores are slower than run r16's.

The route's database was written at 07:59:31. The ECO stage then chose 416 threshold-voltage swaps (run r17: 392
clock cells and 24 data-path cells, 416 in all): after its clock step SS setup -34.9 ps, after its setup repair
+7.8 ps at SS, hold +7.5 ps at SS and +6.4 ps at FF, as in run r17. The finishing stage on extracted parasitics
(``flow/finish.tcl``): SS setup +7.8 ps, FF setup +321.3 ps, hold +7.5 ps at SS and +6.4 ps at FF, 0 router
violations, 16,469 um² (49%). The GDS was written at 08:13:59 and the ``signoff`` run started at about 08:17. When
this record was written (08:22) it had passed lock, size, crossings (9 of 9) and equiv (6 of 6); the session's end
stopped it there, so run r20 has no verdict, and its views and own checks did not run.

What is open
------------

- Run r20's ``signoff`` run, views and own checks. The content stamps let ``make signoff`` in the same
  build folder go on from the routed database; a new build folder on a machine this fast needs about 6 hours to
  reach the route's end.
