The committed flow from an empty build folder, and its route
=============================================================

This record follows record 10. The machine that held run r10's build folder was replaced while run r10's route
was in its first pass, so run r11 runs the same flow again from an empty build folder and takes it through
detailed routing. Every figure names the run and the commands that made it.

Run r11 to global route
-----------------------

``make route`` from an empty build folder (flow of commit 6932353, RTL of commit 18266de, stages on 12 threads,
routing on 14, nothing else heavy on the machine once CI's clean-clone run had ended at the start of the clock
tree). Through global route every figure is run r10's, so the flow repeats exactly at these thread counts:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Stage
     - Figures (run r11, the same as run r10)
     - Ended after
   * - synthesis
     - 108,446 cells
     - 3 min
   * - floorplan, power grid, scan swap, global and detailed placement
     - 111,714 cells, 15,013 um² (45%), +33.6 ps SS setup
     - 10 min
   * - scan stitching and clock tree
     - 1,892 trim buffers; SS setup -23.6 ps (TNS -37.8), hold +9.2 ps SS, +5.2 ps FF
     - 26 min
   * - global route and repair
     - 9 extra iterations; -92.5 ps before repair; +16.5 ps SS setup, +10.0 and +2.9 ps hold after it
     - 45 min

Detailed route
--------------

The router's own schedule from the global-route database (``flow/route.tcl``, 14 threads), with a database
after each pass that left violations (``build/flow/route_passes``). Its lines are in
``runs/reports/r11_route_summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 18 20

   * - Pass
     - Kind (the router's name)
     - Violations after it
     - Elapsed
     - CPU time
   * - 0
     - optimization, every region
     - 35,850
     - 29 min 33 s
     - 5 h 46 min
   * - 1
     - optimization, every region
     - 5,890
     - 46 min 6 s
     - 9 h 17 min
   * - 2
     - optimization, every region
     - 4,543
     - 33 min 10 s
     - 6 h 24 min
   * - 3
     - optimization, regions with markers
     - 93
     - 18 min 13 s
     - 3 h 20 min
   * - 4
     - guides tiles
     - 19
     - 5 min 47 s
     - 14 min
   * - 5
     - guides tiles
     - 19
     - 6 min 19 s
     - 7 min
   * - 6
     - stubborn tiles
     - 0
     - 15 min 22 s
     - 3 h 15 min
   * - all
     -
     - 0; 0 antenna violations
     - 2 h 35 min 11 s
     - 28 h 24 min

This is the first route of the base to reach zero violations. The router's first pass left as many violations
as run r08's (35,850 against 33,696; 9,453 M2 end-of-line keep-outs against 7,995), in half the CPU time (5 h 46 min
against 10 h 33 min; elapsed 29 min 33 s against 57 min 19 s, of which CI shared 29 minutes in run r08). The
likely reason, not measured further, is that the global route without the macro-row overflow leaves the maze
search less to do. What changed is the second pass: 5,890 against run r06's 14,682, and from run r08's 18,066 at 60% of
the same pass. With the macro-row overflow gone, the markers that pass 0 leaves can be repaired where they lie
instead of in regions that stay full. The 19 violations of passes 4 and 5 were M3 spacing and end-of-line
keep-outs against the supply's via stacks from M2 to M5 (10 of them) and a few M2 end-of-line rules between two
nets of one cell; the stubborn-tiles pass cleared them. Peak memory was 44.6 GB of the machine's 47, so nothing
else can run beside a route on 14 threads. Wire length 1,252,951 um, 1,526,581 vias.

The whole flow from an empty build folder to a clean route took 3 h 22 min (13:18 to 16:40 on the session's
clock): 45 minutes to the global route and 2 h 35 min of detailed routing.

The ECO round on the clean route
-------------------------------

``make gds`` on run r11's routed database (flow of commit 6932353, then the split below):

- shift session (``flow/eco_shift.tcl``, extracted parasitics): hold -29.9 ps at SS and -19.7 ps at FF, each on one
  endpoint, the core reset synchronizer's first flop from ``core_rst_n`` (as in run r06). With the session's
  25 ps margin, repair found 870 endpoints under it and added 638 hold buffers: +51.6 ps at SS, +25.0 ps at FF;
- functional session (``flow/eco.tcl``): at its start, on extracted parasitics, SS setup -23.7 ps (TNS -222.0),
  SS hold +9.3 ps, FF hold -11.2 ps (TNS -21.8): the route lost 40 ps of setup and 14 ps of FF hold against the
  global route's estimate. Slew repair found 389 nets over the limit with its 20% margin and added 546 buffers in
  359 nets, setup repair worked on 12 endpoints and hold repair added 9 buffers: SS setup +2.3 ps and FF hold
  +5.5 ps on the session's parasitics, before reroute. 1,371 cells were new or resized and 2,540 nets lost their
  wires;
- legalization moved five of the slew buffers 55 to 89 um: HB1xp67 cells (the hold buffers that the stages free
  for hold repair, which slew repair then picks as the smallest buffer) on ``main_stream_entry`` bits, whose
  drivers sit in ``u_main`` at y 95 to 100 um and whose loads are in the south strip. Repair placed them half way,
  and the fence rule put them in the strip with their loads, 90 um from the driver, which undoes the repair.

The detailed route of the changes did not finish. The Linux out-of-memory killer stopped it twice, and one attempt
was stopped by hand:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Route of the ECO's changes
     - Reached
     - Memory when killed
   * - in the functional session, with both corners' timing data, 14 threads, the router's own schedule
     - 8 minutes into its first pass
     - 49.0 GB
   * - in a session of its own (``flow/eco_route.tcl``), 8 threads, the router's own schedule
     - 10% of its first pass in 4 min 50 s; stopped by hand to step it
     - n/a
   * - in a session of its own, 10 threads, stepped (one incremental pass, then repair passes)
     - 20% of the incremental pass in 9 min 10 s, at 39.3 GB
     - 49.0 GB

With every wire of the block in the database, the router's incremental pass starts at 4.5 GB after track
assignment and grows by about 1.7 GB for each 1% of the die that it covers, whatever the thread count; run r11's
first route held 36 GB after its whole first pass. So on this machine no reroute of the block's ECO in the router's
incremental mode can finish, and removing the timing data from the session (3.4 GB) does not change that. What
stands instead, and is not yet run (see below): repair before the detailed route with margins that cover the loss
measured here, so that the route needs no ECO that adds cells.

Sign-off run on the route without the ECO
----------------------------------------

``ECO_REPAIR=0 make gds`` on run r11's route (the ECO stages pass the routed database on unchanged), then
``signoff run signoff/urtica_ren.toml -j 8 --record`` (42 minutes; ``runs/signoff.csv`` holds its figures) with the
views built beside it by ``flow/views.tcl``, one corner a session. The finishing stage read SS setup -37.5 ps (TNS
-416.5) and FF hold -11.0 ps; 120,897 cells, 16,101 um² (48%).

``SIGNOFF FAIL urtica_ren (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, electrical``
(``runs/reports/r11_signoff_summary.txt``; the finishing stage's worst setup path is in
``runs/reports/r11_final_worst_setup.txt``).
Routing, drc and lvs failed only on their pending rows from run r06, which found nothing left to fail
("nothing fails under the pending row ...: remove the row"); the rows are removed:

- routing: 6 of 8 items pass, the other two being those rows: no open, short or rule marker in the router's checker;
- lvs: 7 of 8, the eighth that row (the metal and vias traced to the cells' pins; the kit has no LVS deck and the
  SRAMs are black boxes);
- drc: 3 of 4, the fourth that row. The deck ran on 76 of the die's 378 windows, as ``signoff`` draws them; the
  other windows were not checked in this run;
- open under their pending rows: setup at SS in func -37.5 ps (29 endpoints, TNS -416.5 ps); hold -11.0 ps at FF
  in func (2 endpoints) and -25.1 ps at SS in shift (the core reset synchronizer's first flop); slew: 2,935 pins
  over 320 ps at SS, worst 455 ps at the scan enable pins of ``u_delay_line``'s ``group_mid`` flops;
- passed: ir (2.32% and 2.59% static drop against 3%), power, rtl, equiv, gatesim, bench, coverage, mutants, clocks,
  sdc, constrained, exceptions, parasitics, corners, grid, macros, placement, crossings, structure, design, size,
  goals and lock.

The project's own checks on the same database (each command as ``make signoff`` runs it):

- ``scripts/check_floorplan.py``: passed (fences, separation 7.99 um, 42.8% at the start, pins in order, scan);
- ``scripts/vt_mix.py``: 11.04% SLVT, passed; ``scripts/cell_count.py``: 120,897 cells, 9,253 flops, passed;
- ``scripts/clock_tree.py`` at SS: skew 53.2 ps in ``u_main``, 54.6 ps in ``u_checker``, 63.0 ps over the block
  (pass); insertion 509.4 ps against 450 ps (open, pending row);
- ``scripts/clock_tree.py`` at FF: least SRAM clock lead 59.4 ps against 60 ps on 3 of 28 macro clock pins in
  ``u_checker`` (fails; pending row added);
- ``scripts/gate_sim.sh shift``: all eight chains shift, passed;
- ``scripts/gate_sim.sh reset``: fails. After the resets are released at core cycle 79, ``fault_uncorrectable`` is
  unknown from cycle 84 and ``decode_ready`` and ``flush_req`` from cycle 95, and ``decode_ready`` never rises (892
  checks passed, 1,442 failed). Run r06's routed netlist passed the same check (record 07); ``signoff``'s own gate-level
  simulation passes 22 of 22 on this netlist. A dump of the netlist's nets in the same run (a copy of the bench with
  ``$dumpvars``, not committed) shows the first unknowns 2.4 ns after ``core_rst_n`` rises, at once in both
  copies, on the next state of ``u_fp_freelist``'s ``mapped`` flops (for example ``u_main``'s ``mapped[27]``,
  whose flop was reset to a known value): one input of its AOI21 comes from logic that is still unknown; later
  the enable of the clock gate of those flops becomes unknown, and the unknowns spread. Whether that logic holds
  a state that no reset reaches or the four-state models are pessimistic on the cells that the area script and
  the barred list now choose was not found in this session;
- ``scripts/prove_checks_fail.sh`` was not run on this database.

The ``make signoff`` target itself was not run: it would have started the ECO round again (see the README).

Continuous integration
----------------------

A clean clone of commit 6932353 (routability-driven placement) passed ``.ci/run`` with an empty HOME in 13 min
15 s (``make ci`` 796 s), beside run r11's synthesis, placement and clock tree: lock, design, bench (15 of 15),
coverage and mutants (one survivor, the one the README lists) of the base; lock, design and bench (16 of 16) of
the final revision; the flow through scan stitching, ``signoff --early``, and the floorplan, Vt and cell-count
checks. A clean clone of commit f7f6f43 (the ECO split) passed in 17 min 51 s with ``FLOW_THREADS=4`` beside the
sign-off run, and one of commit 442d339 (this record's flow and pending rows) in 14 min 13 s (``make ci`` 853 s)
on its own.

Open after this record
----------------------

- Timing on the clean route: setup at SS, hold at FF and in shift, and slew at every corner (``signoff/pending``).
  The ECO round cannot reroute on this machine. The next step is to repair before the detailed route with margins
  that cover what this run measured between the global route and extraction (setup 40 to 54 ps, FF hold 14 ps,
  slew: 389 nets over the limit with a 20% margin), to time the shift mode before the route (the reset
  synchronizer's hold), and to fix the worst path's fanout-10 buffer chains and its early capture clock at their
  cause, then route again (2 h 35 min).
- The four-state reset run of the gate-level netlist fails (above).
- The SRAM clock lead at FF misses by 0.6 ps on three pins, and insertion stays at 509.4 ps against 450 ps.
- The ECO's slew buffers on ``main_stream_entry``: HB1xp67 chosen by slew repair and moved to the south strip.
- A clean checkout's ``make signoff`` of the base has not been run.
