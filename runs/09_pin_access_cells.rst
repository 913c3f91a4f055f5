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

When the database holds wires already, the router turns the full rip-ups of passes 0 to 2 into incremental
passes (the same function): it keeps the wires, routes what has none, and checks the rest. ``flow/route.tcl`` now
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

Run r08 is the flow of this record's commit on the RTL of commit 18266de, stages on 12 threads. Synthesis
(the same script, with the longer list):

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
