Record 14: the south strip's density at placement, and run r14
================================================================

Runs r12 and r13 left their last router markers in the south strip between x 160 and 200 um, where run r11's route
had cleared them after pass 6 (records 12 and 13). This record measures what changed there between those runs, tries
three changes at the global-route stage, and then moves the cause to global placement. Every figure names the
database and the command that gave it. The one-off OpenROAD sessions that read the databases are not committed;
each is described where its figures stand.

What the global routes of runs r11 to r13 held in the strip
-----------------------------------------------------------

Window x 160 to 200 um, y 0 to 22 um, read from each global-route database (cells whose centre lies in the window;
guide area is the sum of the guide boxes' areas inside the window, so a gcell counts once per net and layer):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Database
     - Cells
     - Pins
     - M2 guides (um2)
     - M3
     - M4
     - M6
   * - clock tree (``cts.odb``, runs r11 to r13)
     - 3,878
     - 12,415
     - n/a
     - n/a
     - n/a
     - n/a
   * - run r11, global route
     - 3,924
     - 12,507
     - 8,661
     - 7,343
     - 6,560
     - 3,444
   * - runs r12 and r13, first round (``grt.odb``)
     - 4,072
     - 12,803
     - 9,170
     - 8,108
     - 7,684
     - n/a
   * - run r12, before the route
     - 4,107
     - 12,922
     - 10,612
     - 9,224
     - 8,257
     - 4,213
   * - run r13, before the route
     - 3,932
     - 12,567
     - 11,406
     - 9,437
     - 9,749
     - 5,572

The cells in the square x 160 to 186 um, y below 15 um were of the same kinds in run r11 and in run r14d below (1,855 and 1,852, among them 283 and 300 hold buffers, 141 and 177 long-wire buffers, 64 clock buffers in
each). Of the 243 cells that run r14d had in the window x 160 to 200 um and the clock-tree database did
not, 61 were long-wire buffers, 52 hold buffers, 13 slew buffers, 22 input buffers and 86 top-level cells moved in
from beside the window; 13 belonged to the scan enable's buffer tree.

A derated overflow check
------------------------

Each database was routed again globally in a scratch session with ``flow/grt.tcl``'s layer adjustments (M2 0.50, M3
0.40, M4 0.20, M5 to M7 0.10), no extra iterations and congestion allowed
(``global_route -congestion_iterations 0 -allow_congestion``, 2 threads), and the overflow of its congestion report
was summed over the die and over x 160 to 200 um, y 0 to 20 um:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Database
     - Overflow, die
     - Overflow, strip window
   * - clock tree (``cts.odb``)
     - 2,063
     - 0
   * - run r11, global route
     - 1,837
     - 4
   * - runs r12 and r13, first round (``grt.odb``)
     - 1,725
     - 110
   * - run r12, second round
     - 1,960
     - 357
   * - run r13, clock cells put back, square padded, legalized (first step of its second round)
     - 3,356
     - 1,722
   * - run r13, second and further rounds
     - 5,806
     - 4,140
   * - run r13, before the route
     - 6,091
     - 4,364
   * - run r14d (below), before the route
     - 2,022
     - 385

All of run r13's excess over run r12 is horizontal overflow in that window. Its padding of the square made the
legalizer move 1,960 of the 6,907 cells in x 140 to 210 um of the strip, 335 of them by more than 10 um and 41 by
more than 20 um (the farthest 26.5 um, ``_6197_`` from x 176.5 to 203.0 um), along the strip.

Of the 1,024 nets in run r14d's overflowing gcells of that window, 857 span less than 30 um: the overflow is local
demand, not through traffic.

Three changes at the global-route stage
---------------------------------------

- Layer adjustments in the repair sessions (run r14a). ``flow/grt_repair.tcl`` and ``flow/grt_shift.tcl`` set none,
  so their incremental reroutes might have used full capacity. With the adjustments set in both sessions,
  ``grt_repair.odb`` came out byte-identical to run r13's: the incremental reroutes there do not follow adjustments set in the session.
  Not kept.
- A full global route with the adjustments at the start of the second round. On run r13's final database a full
  route needed its 50 extra iterations and left setup at -306.7 ps, hold at -27.3 ps (SS) and -29.2 ps (FF) and
  slews up to 508 ps; on run r12's, -45.7 ps, -5.5 and -9.5 ps. In the stage (run r14b), after the clock cells were
  put back without padding: setup -33.0 ps, hold -45.6 ps at SS and -42.2 ps at FF (scan inputs of ``u_main``'s
  rename stage, whose capture clock came about 40 ps later on its new routes); the round took that to -43.8 ps with
  219 hold buffers, and the further round to -134.6 ps (``u_recovery.took_checker``) with a slew of 489 ps. Stopped.
- Setup repaired by threshold-voltage swaps alone, without padding (runs r14c and r14d). The clock cells put back
  read -58.5 ps (TNS -385.0), hold +10.4 ps SS and +5.1 ps FF. The round added 157 slew buffers in 80 nets, swapped
  52 cells and added 23 hold buffers: -20.5 ps (TNS -53.0), hold +15.4 and +11.7 ps. A further round (run r14c) took
  setup to -51.4 ps: 36 slew buffers legalized in the strip beside ``u_recovery``'s flops, whose paths then missed.
  With one round (run r14d, commit 2d0e9d6) the shift stage added 2 hold buffers (shift hold +37.2 ps SS, +15.0 ps
  FF).

Run r14d's detailed route started at 07:10. At 70% of the router's first pass it had 24,575 markers, against run
r12's 24,019 and run r13's 26,095 at the same point; the window held the same cells and pins as run r12's (4,107
and 12,922). It was stopped there at 07:24: the same cells in the same strip would route as run r12's did.

The strip at placement
----------------------

Fill of the strip's rows (y 1.08 to 11.07 um) by x span, from the databases of the flow's stages (runs r11 to r13,
which share them up to the clock tree, and run r14d):

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 8 8 8 8 8 8

   * - Stage
     - x 0-40
     - 40-80
     - 80-120
     - 120-140
     - 140-160
     - 160-184
     - 184-200
     - 200-220
     - 220-260
   * - global placement
     - 13%
     - 55%
     - 51%
     - 55%
     - 55%
     - 54%
     - 53%
     - 50%
     - 7%
   * - placement repair
     - 15%
     - 59%
     - 54%
     - 63%
     - 67%
     - 63%
     - 58%
     - 51%
     - 7%
   * - clock tree
     - 17%
     - 71%
     - 64%
     - 79%
     - 81%
     - 78%
     - 68%
     - 56%
     - 8%
   * - run r11, global route
     - 17%
     - 71%
     - 64%
     - 80%
     - 81%
     - 78%
     - 69%
     - 57%
     - 8%
   * - run r14d, global route
     - 18%
     - 72%
     - 66%
     - 81%
     - 81%
     - 80%
     - 76%
     - 57%
     - 9%

The pins lie along the whole south edge (41 to 47 per 20 um west of x 120 um, 24 to 25 east of it), but the placer
filled the strip's middle to its target density and left its ends nearly empty. The clock tree then added 1,073 cells
in x 120 to 200 um (642 hold buffers, 280 clock-trim and 126 clock buffers; 121.3 um2 against the span's 800 um2 of
rows), so the middle entered the global route at about 80%, and every repair there moved cells along a full strip.
Run r11 stood just below what its route could clear; the repairs of runs r12 to r14d, a few percent more in the
window, were over it.

``flow/global_place.tcl`` now puts a placement blockage with a maximum density of 80% over x 115 to 205 um of the
strip for the global placement only, and takes it off again before the database is written. The placer honours it:
in a trial with 60% (``FLOW_TRIAL=gpltest``, 2 threads) it filled that span to 30 to 33% and each end of the strip
to 38%.

Run r14
-------

``make grt`` and then ``make route`` on the flow of commit 167bd29 (RTL of commit 18266de), from the scan database
onwards (global placement, placement, scan stitching, clock tree and the three global-route stages run again; stages
on 12 threads, routing on 14, nothing else heavy on the machine during the route).

Fill of the strip's rows, as in the table above:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 8 8 8 8 8 8

   * - Stage of run r14
     - x 0-40
     - 40-80
     - 80-120
     - 120-140
     - 140-160
     - 160-184
     - 184-200
     - 200-220
     - 220-260
   * - global placement
     - 22%
     - 54%
     - 51%
     - 45%
     - 43%
     - 44%
     - 41%
     - 49%
     - 20%
   * - placement repair
     - 24%
     - 58%
     - 53%
     - 56%
     - 55%
     - 54%
     - 47%
     - 52%
     - 21%
   * - clock tree
     - 30%
     - 72%
     - 64%
     - 71%
     - 70%
     - 69%
     - 57%
     - 61%
     - 24%
   * - global route, after the second round
     - 30%
     - 72%
     - 66%
     - 77%
     - 72%
     - 70%
     - 57%
     - 61%
     - 24%

In the window x 160 to 200 um, y 0 to 22 um, the second round's database holds 3,654 cells and 11,420 pins (run r11:
3,924 and 12,507) and 8,369 um2 of M2 guides (run r11: 8,661). The derated overflow check reads 2,016 on the die
and 0 in x 160 to 200 um, y 0 to 20 um (run r11: 1,837 and 4).

Timing at each stage (the stages' own ``report_corners`` lines; runs r11 to r13 shared the stages up to the clock
tree, whose figures are run r11's in ``runs/runs.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - SS setup (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - placement, after repair (run r11: +33.6)
     - +18.9
     - 0.0
     - n/a
     - n/a
   * - clock tree (run r11: -23.6, TNS -37.8, FF hold +5.2)
     - -74.5
     - -443.3
     - +7.4
     - +10.8
   * - global route, first route
     - -165.4
     - -22,325.9
     - -13.6
     - -4.8
   * - global route, first round repaired, legalized and routed
     - -20.4
     - -160.2
     - +10.4
     - +9.6
   * - second round, clock cells put back (340 moved) and legalized
     - -31.9
     - -464.1
     - +11.3
     - +8.9
   * - second round, repaired (94 slew buffers in 49 nets, 123 swaps, 14 hold buffers), legalized and routed
     - -12.0
     - -28.8
     - +15.0
     - +14.2
   * - shift mode, before and after its hold repair (14 hold buffers)
     - n/a
     - n/a
     - +9.1, +34.2
     - +6.1, +14.7

At the clock tree and the first route the worst paths ended at ``u_checker``'s integer free list fetch flops
(``fetch_row[4]``), inside the checker fence: the placer's blockage changed the placement of the whole block, not
only of the strip. The first round's repair took them back. Run r12's first round ended at -87.6 ps (record 12).

Detailed route
--------------

The router's own schedule on the shift stage's database (``flow/route.tcl``, 14 threads), started at 08:24 with
nothing else heavy on the machine; its lines are in ``runs/reports/r14_route_summary.txt``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Violations after it (run r11; run r13)
     - Elapsed
   * - 0, 1, 2
     - 42,283, 8,997, 6,360 (35,850, 5,890, 4,543; 51,198, 14,198, 12,345)
     - 17 min 19 s, 27 min 46 s, 24 min 12 s
   * - 3, 4
     - 285, 64 (93, 19; 2,754, 1,437)
     - 11 min 56 s, 2 min 59 s
   * - 5, 6 (guides tiles), 7 (stubborn tiles)
     - 15, 15, 0 (19, 19, 0 after pass 6)
     - 5 min 16 s, 1 min 32 s, 4 min 45 s

The route ended with no violation after pass 7, 1 h 36 min after its start (run r11: 2 h 35 min; run r13 was
stopped at 45 markers after 3 h 48 min). Peak memory 44.0 GB. Wire length 1,258,680 um (``signoff``).

ECO, finishing stage and sign-off
---------------------------------

``make gds`` (after the route, 10:02): the ECO read SS setup +18.4 ps and FF hold +4.7 ps on its extraction and
swapped no cell; the finishing stage read the same. 123,685 cells, 16,398 um2 (49%), 10.93% SLVT.

``signoff run signoff/urtica_ren.toml -j 8 --record`` on that GDS and database (10:08 to 10:53):
``SIGNOFF FAIL urtica_ren (not signed off): 23 passed; failed: parasitics; open: routing, drc, lvs, electrical``
(``runs/reports/r14_signoff_summary.txt``, figures in ``runs/signoff.csv``):

- slack passes in both modes at every corner: setup +18.4 ps at SS, hold +4.7 ps at FF (run r13: +15.9 and +1.7 ps);
  power 107.1 mW at TT; IR, corners, clocks, sdc, constrained, rtl, equiv, gatesim, bench, coverage and mutants pass;
- parasitics fails only on its pending row, which found nothing left to fail: every net is extracted. The row is
  removed;
- routing: 5 of 21 items pass. Although the router ended at 0, ``signoff``'s check of the database finds corner
  spacings (12,377 on M3, 6,144 on M4, 1,300 on M2), 23,652 M2 minimum-area markers and a few others; lvs fails only
  on 10 database wires missing from the GDS (all else, shorts and opens included, passes); drc breaks 6 rules that
  stock blocks keep clean (24,164 V1 enclosures by M2, 2,460 M3 and 304 M2 corner spacings). Run r11's clean route
  passed the same three checks. What differs in the flow's route stage since run r11 is the router's per-pass
  snapshot switch (``detailed_route_debug -snapshot_dir`` with ``set_debug_level DRT snapshot 1``), which came in
  for resuming routes; run r13's markers of the same kinds were put down to its stopped route. Whether the switch
  leaves out what the router adds when it ends (minimum-area patches and end-of-route fixes) was not checked in this
  session. The rows stay open with that reason;
- electrical: 7 pins over the 320 ps slew limit at SS in both modes (worst ``u_main/_61029_/A1`` 344.4 ps). A slew
  repair by threshold-voltage swaps was tried in ``flow/eco.tcl`` on run r13's routed database in a trial folder:
  57 pins within 30 ps of the limit, 13 drivers, 11 swapped to SLVT, and the worst pin stayed at 343.1 ps against
  343.1 before, so the wire, not the driver, sets those slews. Not kept.

The project's own checks (``make views``, then each check of ``make signoff``'s list): ``check_floorplan.py``
passes (47 items); 10.93% SLVT; 123,685 cells, 9,253 flops; skew at SS 53.9 ps in ``u_main``, 50.4 ps in
``u_checker``, 53.9 ps over the block (pass); insertion 504.4 ps at SS (open, its row updated); every SRAM clock at
least 66.0 ps ahead of the flops' mean at FF (finding B4, pass); the four-state reset run fails from unknown flops
as in records 12 and 13; scan shift passes through all eight chains; ``prove_checks_fail.sh`` catches all 15
planted faults. Every check of the list ends as in ``make signoff``: the reset run's failure stands under its
pending row.

A clean clone of commit 167bd29 passed ``.ci/run`` with an empty HOME in 7 min 33 s (``FLOW_THREADS=8``).

What next
---------

- Route once more without the snapshot switch (or with the router's end step run on the last database) and see
  whether routing, lvs and drc then pass as on run r11; the flow is otherwise unchanged, and a route takes about
  1 h 40 min, so ``make signoff`` from a clean checkout with an empty build folder now fits in one session.
- The 7 slew pins need their nets buffered before the route, or a larger slew margin at the global-route repair.
