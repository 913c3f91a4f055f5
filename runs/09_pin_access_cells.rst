Where the router's time goes, and the cells that its markers sit on
===================================================================

This record follows record 08. It reads the detailed router's pass schedule, repeats the first two passes of
run r06's route with a database written after each, tests in small windows whether cell density drives the first
pass's markers, finds the cells that carry them, and starts run r08, which bars those cells from synthesis and
repair. Every figure names the run and the commands that made it.

The router's pass schedule
--------------------------

OpenROAD's detailed router (``src/drt/src/dr/FlexDR.cpp``, function ``strategy``, read for this record) runs a
fixed list of passes. Passes 0, 1 and 2 rip up and reroute every net in each 7 x 7 gcell region (offsets 0, -2
and -5); from pass 3 on, a region is rerouted only where it holds a marker, and only the nets in its markers
(with full rip-ups again at passes 17, 25, 33, 41, 49 and 57, in smaller regions). A region with no marker is
skipped in every pass after the first. A route whose first pass leaves markers in nearly every region therefore
pays three full passes before the cheaper repair passes start. Records 07 and 08 stopped the uncapped routes in
pass 1 or 2, so they measured only the expensive part of the schedule; the estimate there that a route to zero
takes "well over a session at this rate" extrapolated the full passes.

When the database holds wires already, the router runs passes 0 to 2 in its incremental mode instead of the
full rip-ups (the same function, ``FlexDR::main``), the mode that its ECO routing uses. ``flow/route.tcl`` now
writes the database after each pass that leaves markers (the router's ``snapshot`` debug switch,
``build/flow/route_passes/drt_iterN.odb``), and ``ROUTE_RESUME=N`` starts a route from the database of pass N,
so that a route longer than a session can continue in the next one. A resumed route has not been run yet.

Run r06's route again, with a database after each pass
------------------------------------------------------

``make route`` on run r06's global-route database (flow of commit be18036, 14 threads, nothing else heavy
beside it):

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 52

   * - Pass
     - Time
     - Violations after it
     - Notes
   * - 0
     - 50 min 53 s
     - 54,857
     - same count as records 07 and 08: the route repeats exactly
   * - 1
     - 78 min 45 s
     - 14,682
     - same count as record 08; peak memory 44.4 GB of 47, 17 h 23 min of CPU time

It was stopped at the start of pass 2 so that the machine could run r08 below; the databases of both passes are
kept outside the repository.

Does cell density drive the first pass's markers?
-------------------------------------------------

Record 08 found the markers rising with signal-pin density per 5 um bin. To tell density from cell type, a
30 x 30 um window of ``u_main`` (x 60 to 90 um, y 50 to 80 um; 3,817 cells, 4,087 nets) was cut out of run
r06's global-route database with ``scripts/crop_window.tcl`` and routed alone with
``scripts/route_window.tcl`` (pin access, global route, the router's first pass, one thread). Nets that leave
the window are cut at its edge, so a window routes more easily than the same place in the block, and only
windows are compared with each other.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Violations after pass 0
     - M2 end-of-line keep-outs
     - Time (one thread)
   * - as placed
     - 915
     - 459
     - 8 min 41 s
   * - the same cells spread 1.25 times about the centre (density times 0.64), legalized
     - 850
     - 492
     - 9 min 4 s

Spreading the same cells to two thirds of their density left the count nearly unchanged, and the end-of-line
keep-outs rose. So the first pass's markers do not come from crowding: they come with the cells, and in record
08's bins the pin density stood for the number of cells.

The cells under the markers
---------------------------

``scripts/marker_cells.py`` gives each marker on M1 and M2 to the cell whose outline holds its centre, and counts
per master (``runs/reports/r06_marker_cells.txt``, run r06's first pass, 37,487 markers: 19,895 on M1 and M2 over
cells, 1,778 over no cell, 15,814 on M3 and above). Markers an instance:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Master
     - Cells
     - Markers
     - A cell
     - Share of markers over cells
   * - AO221x1 (SLVT, LVT)
     - 4,071, 1,130
     - 5,800, 1,445
     - 1.43, 1.28
     - 36.5%
   * - AO222x2
     - 620
     - 522
     - 0.84
     - 2.6%
   * - OA222x2
     - 270
     - 193
     - 0.72
     - 1.0%
   * - AO32x1 (LVT, SLVT)
     - 1,977, 128
     - 1,236, 68
     - 0.63, 0.53
     - 6.5%
   * - OA211x2 (LVT, SLVT)
     - 11,323, 716
     - 3,532, 180
     - 0.31, 0.25
     - 18.7%
   * - SDFHx1 (scan flop)
     - 9,253
     - 1,915
     - 0.21
     - 9.6%
   * - AO21x1
     - 8,396
     - 1,149
     - 0.14
     - 5.8%
   * - NAND2x1, INVx1, BUFx2, AND2x2
     - 10,991, 6,797, 6,450, 5,293
     - 352, 72, 122, 117
     - 0.03, 0.01, 0.02, 0.02
     - 3.3%

Most of these markers are end-of-line keep-outs and end-of-line spacing on M2 at the cell's pins. The cells at
the top of the list share a pin pattern (the platform's cell LEF, read for this record): four to six inputs,
each a single short M1 finger, on neighbouring 54 nm tracks (AO221x1: A1 to C at x = 0.081 to 0.297 um). Cells
whose inputs are wide multi-finger pins (AOI22x1 0.05, OAI21x1, AOI21x1 0.08, OA21x2 0.06) carry few. The
router reaches each finger from M2 only, and neighbouring fingers' M2 stubs keep each other out. Two thirds of
the markers on M1 and M2 over cells sit on the AND-OR and OR-AND cells with five or more such fingers and on
OA211x2.

Fix: ``flow/dont_use.txt`` (new; one list for synthesis and every OpenROAD stage, with the reason for each
entry) bars AO221, AO222, AO32, AO33, AO331 to AO333, OA211, OA22, OA222, OA33 and OA331 to OA333 in every drive
strength. OR4x1 and AND4x1 have the same pattern and measured 0.12 to 0.27; they stay (1.4% of the markers), since
without them each takes two cells.

Run r08: synthesis without those cells
--------------------------------------

Run r08 is the flow of commit be18036 with the longer list of ``flow/dont_use.txt`` (commit 8286c28 without its
area script), on the RTL of commit 18266de, stages on 12 threads and routing on 14. Synthesis (the same script,
with the longer list):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis
     - run r06
     - run r08
   * - cells
     - 102,509
     - 109,295 (+6.6%)
   * - cell area
     - 13,468 um²
     - 14,369 um² (+6.7%)
   * - SLVT share
     - 14.8% (placed)
     - 12.7%
   * - most used
     - OA211x2 12,039, NAND2x1 11,156, BUFx2 10,953, AO221x1 5,204, AO32x1 2,111
     - AO21x1 22,517, BUFx2 11,141, AND2x2 11,115, NOR2x1 8,187, AOI211x1 7,446

With r06's marker rates, the new mix would carry about 8,600 markers on M1 and M2 over cells in the first pass,
against 19,895 (an estimate from the table above, not a measurement). AO21x1 becomes the largest contributor.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placement (``place.summary``)
     - run r06
     - run r08
   * - cells
     - 104,738
     - 111,701
   * - cell area, utilization
     - 14,883 um², 44%
     - 15,802 um², 47%
   * - setup after repair (ideal clocks)
     - +32.2 ps
     - +34.2 ps
   * - SLVT cells
     - 14.8%
     - 12.5%
   * - wire length (HPWL after detailed placement)
     - 847,776 um
     - 865,788 um

The specification's starting utilization
----------------------------------------

The requirements set the outline at base RTL freeze "with a starting utilization of 43%", and
``scripts/check_floorplan.py`` holds the base to at most 44% over the core and 46% over each fence at the start
of placement. Run r08's netlist starts at 45.4% over the core and 47.4% and 47.5% over the fences, and fails
that check (three failures, on run r08's ``place.odb``): the barred cells' functions take about 900 um² more as
two-cell pairs. Two more syntheses (one thread each, beside run r08's global route) measure what keeps the
starting utilization:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - cells
     - area (macros included)
     - SLVT share
   * - run r06 (barred list without the new entries)
     - 102,509
     - 13,468 um²
     - 14.8% (placed)
   * - run r08: every new entry
     - 109,295
     - 14,369 um²
     - 12.7%
   * - every new entry but OA211 and OA22
     - 107,418
     - 13,738 um²
     - 12.3%
   * - every new entry, with ORFS's area script (``ABC_AREA = 1``)
     - 108,446
     - 13,491 um²
     - 12.1%

Both rows without the area script keep the delay script's buffers; the area script's netlist has about the
same cell count as run r08's and the cell area of run r06's. It was taken through placement as run r09
(``FLOW_TRIAL=v2``, stages on 3 threads beside run r08's global route):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placement (``place.summary``, ``check_floorplan.py``)
     - run r06
     - run r08
     - run r09
   * - cells
     - 104,738
     - 111,701
     - 111,298
   * - cell area, utilization
     - 14,883 um², 44%
     - 15,802 um², 47%
     - 14,953 um², 45%
   * - starting utilization: core, ``u_main``, ``u_checker``
     - 42.7% (core)
     - 45.4%, 47.4%, 47.5% (fails)
     - 42.8%, 44.3%, 44.4% (passes, 36 of 36)
   * - setup after repair (ideal clocks)
     - +32.2 ps
     - +34.2 ps
     - +28.9 ps
   * - SLVT cells
     - 14.8%
     - 12.5%
     - 11.9%

The flow now maps with the area script (``flow/config.mk``), so that the barred list holds the specification's
starting utilization; run r09's clock tree, global route and route have not been run. CI's clean-clone run of
commit aa5110b synthesized the same 108,446 cells and passed (below).

Run r08's clock tree, global route and first routing pass
---------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - run r06
     - run r08
   * - clock tree: trim buffers, hold buffers
     - 1,773, 4,845
     - 1,890, 4,626
   * - clock tree: SS setup, SS and FF hold
     - -9.3, -0.7 and +7.3 ps
     - -14.8, -14.0 and +6.2 ps
   * - global route: overflow, wire length
     - 0, 1,348,055 um
     - 0, 1,358,527 um
   * - global route: M2, M3 usage
     - 58.1%, 56.4%
     - 60.1%, 58.8%
   * - after global-route repair: SS setup, SS and FF hold
     - +9.4, +4.7 and +6.0 ps
     - +20.2, +6.9 and +7.1 ps
   * - router's first pass: violations
     - 54,857
     - 33,696 (-39%)
   * - of them M2 end-of-line keep-outs, M2 end-of-line spacing, M2 shorts
     - 22,107, 3,946, 3,004
     - 7,995, 1,329, 1,720
   * - first pass: CPU time, elapsed
     - 10 h 42 min, 50 min 53 s
     - 10 h 33 min, 57 min 19 s (CI's clean-clone run shared the machine for its first 29 minutes)

(``runs/reports/r08_grt_summary.txt`` holds the global route's lines.) The router's lines after run r08's first
pass::

    [INFO DRT-0199]   Number of violations = 33696.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    503      0    454      0     73      0     47      0
    EOL                  0   1329      0    367      0    436      0     46      0      9      0      0
    Metal Spacing      163    614      0   2389      0   1024      0    183      0     32      0      3
    Recheck             19   4792      0   3191      0   1367      0    474      0    148      0     28
    Short                0   1720     55    616     29   1132     57    340     25    175      7     48
    eolKeepOut           0   7995      0   1211      0   2320      0    238      0     36      0      0
    [INFO DRT-0267] cpu time = 10:33:18, elapsed time = 00:57:19, memory = 35356.12 (MB), peak = 38775.72 (MB)

The M2 end-of-line keep-outs fell by almost two thirds, as the cell table predicted, and the first pass's count
by 39%. The first pass's CPU time did not fall: that pass routes every net whatever the markers. What the lower
count should shorten is the two full rip-up passes after it, which rip up only regions that hold a marker, and
the repair passes; with 33,696 markers over about 2,200 regions most regions still hold one. Run r08's second
pass was running when this record was written: after its first batch of regions (30%) it stood at 24,980
violations after 21 min 12 s, and after its second (60%) at 18,066 after 47 min 32 s, where run r06's stood at
43,361 after 23 min 11 s and 33,462 after 48 min 1 s. The pass takes as long, with about half the violations;
its final figure is not in this record.

The same window (x 60 to 90 um, y 50 to 80 um of ``u_main``) cut from run r08's global-route database and routed
alone (one thread, as above) left 528 violations after the first pass against 915, with 198 M2 end-of-line
keep-outs against 459. In it, ``scripts/marker_cells.py`` puts 53% of the markers on M1 and M2 over cells on
AO21x1 (938 cells, 0.19 markers an instance, mostly end-of-line keep-outs), whose A2 and B inputs are single
fingers beside each other; the next cells carry 0.15 or less. The committed flow's netlist holds 26,361 AO21x1
(run r09's synthesis), so AO21x1 is the next cell to judge, with a synthesis that keeps the starting
utilization. A synthesis that bars AO21 as well (area script, a trial build, not in the flow) gives 109,822
cells and 14,122 um², with OA21x2 (0.06 markers an instance in run r06) taking most of AO21's place, and starts
at 44.7% of the core and 46.3% and 46.6% of the fences: over the check's 44% and 46%. Placed on two threads,
it has 15,614 um² (46%) and +35.8 ps of setup after repair.

Continuous integration
----------------------

A clean clone of commit aa5110b (the barred list and the area script) passed ``.ci/run`` with an empty HOME in
27 minutes 53 seconds (``make ci`` 1,672 s) while run r08's router ran its first pass on 14 threads beside it: bench,
coverage and mutants (the same single survivor as before) and the final revision's bench by ``signoff``, the flow through scan
stitching, ``signoff --early`` on the stitched database (5 passed), the floorplan check (36 of 36, 42.8% at the
start), Vt mix (12.11% SLVT) and cell count (108,446).

Open after this record
----------------------

- Run r08's later passes, and the committed flow's (run r09's) clock tree, global route and route, are not
  measured. The next run is run r09 through routing, resumed from its last pass database if it outlasts a
  session.
- ``ROUTE_RESUME`` has not been run.
- AO21x1 now carries most of the first pass's markers over cells in the window above.
