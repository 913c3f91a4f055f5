Record 16: the route of run r16, the router's patches, and a clock ECO
======================================================================

Run r16 (record 15) had taken the two strip blockages of commit 77a4cdb through the global route and stopped before
the shift-mode stage. This record takes its database on through the detailed route and sign-off, finds why every
clean route since run r14 failed ``signoff``'s routing, drc and lvs checks, and repairs a late clock branch on the
routed database.

The route of run r16
--------------------

``make signoff SIGNOFF_RECORD=--record`` on run r16's build folder (flow of commit f6d86dd, which differs from
77a4cdb only in documents; RTL of commit 95614b1) ran the shift-mode stage on run r16's global-route database, then
the detailed route on 14 threads with the router's snapshot switch off. The shift stage held shift-mode hold at
+26.5 ps SS and +15.3 ps FF. The route:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pass
     - Run r16
     - Time
     - Run r15 (record 15)
   * - 0
     - 39,892
     - 18 min 33 s
     - 47,366
   * - 1
     - 8,145
     - 29 min 7 s
     - 12,438
   * - 2
     - 6,934
     - 24 min 54 s
     - 10,645
   * - 3
     - 243
     - 12 min 8 s
     - 3,036
   * - 4
     - 17
     - 2 min 44 s
     - 2,313
   * - 5
     - 4
     - 1 min 8 s
     - 1,972
   * - 6
     - 4
     - 42 s
     - 1,861
   * - 7
     - 0
     - 3 min 59 s
     - 1,846 (stopped in pass 8)

The detailed route took 1 h 33 min 22 s, with a peak of 45.3 GB; 1,251,576 um of wire and 1,555,704 vias. Before the
route, the strip's rows at x 140 to 160 um were 75 to 76% full (the fullest 10 um of the strip) and the square x 140
to 160, y 0 to 20 um held 1,758 cells and 4,662 signal pins, against 6,113 pins in run r15's stalled square; the
cone's span, x 80 to 120 um, was 34 to 48% full. On the route, the ECO stage of commit f6d86dd read +8.3 ps SS setup,
+7.5 ps SS hold and +6.4 ps FF hold on extracted parasitics and swapped no cell.

The first sign-off run, and the router's patches
------------------------------------------------

``signoff run -j 8 --record`` on that database (started by hand at 21:51, since ``make signoff`` found no
``build/signoff`` folder in a build that had not made one; the Makefile now makes it, commit c17acae) ended
``SIGNOFF FAIL``: 24 checks passed, among them slack in both modes at every corner, rtl, ir, power, equiv and gatesim;
electrical failed only on its pending slew row, under which nothing failed any longer; routing, drc and lvs stayed
open on their pending rows:

- lvs: 6 wires, vias or pins of the database missing from the GDS, all on M2;
- drc: 23,594 ``V1.M2.EN.2`` (V1 enclosure by M2 on one side), 2,448 ``M3.S.6`` and 335 ``M2.S.6`` corner spacings,
  6 ``M4.S.2`` and 1 ``V1.S.3`` in the 76 windows drawn, spread over every window rather than in any one place;
- routing: corner-spacing markers on M2 to M7 (1,316; 11,958; 5,796; 787; 27; 6).

So the router's snapshot switch, off in this route, was not the cause. Two things pointed at the database rather
than the route:

- the six missing wires lie at the points where KLayout's DEF reader, in ``flow/gds.py``, warned that it joined a
  path with short-edged end segments (for example M2 at 193.797, 3.285 um in the warning and 194.376, 3.285 um in
  ``signoff``'s list), so the finishing stage's DEF held wires shaped differently from the router's;
- the DEF written from ``route.odb`` held 237,366 patches (``RECT`` entries, the small rectangles that the router
  adds for a via's end enclosure and a short wire's area) and 3,028,673 wire segments; the DEF written from
  ``eco.odb`` held 3 patches and 273,948 segments. Net ``_0000_`` shows it: in ``route.odb`` a list of single
  segments ending in three patches, in ``eco.odb`` the same path re-encoded as chained segments without them.

The ECO stage (``flow/eco.tcl``) runs ``extract_parasitics`` to time on extracted parasitics and then saved its
database. Extraction rewrites every net's wire in the database and drops the patches, as the finishing stage's
own comment already said of it. Run r11's route passed ``signoff``'s routing, drc and lvs checks because its ECO ran
with ``ECO_REPAIR=0``, which saved the database before extracting; every ECO since commit 243182a extracted first.
The fix (commit d32564a): ``flow/eco.tcl`` chooses its swaps on extracted parasitics and writes them to
``build/flow/eco_swaps.txt`` without saving a database, and ``flow/eco_apply.tcl`` reads the routed database, which no
extraction has touched, makes the listed swaps and saves the ECO's database. It checks each line: the instance
exists, its master is the listed one, and the new master has the same outline and pins. On a trial folder it made
one listed swap (NOR2x1 from LVT to SLVT) and kept all 237,366 patches, and it stopped with an error on a line that
named the wrong old master and on one that named a master of another size.

A sign-off run on commit d32564a's ECO database (no swaps) was stopped after 22 minutes, once it had passed lvs
(7 of 7) and drc (3 of 3), to start the run with the clock ECO below; its routing check had not ended.

The late clock branch
---------------------

On the first sign-off run's database, the project's ``scripts/clock_tree.py`` at SS measured 63.0 ps of skew in
``u_main`` but 117.2 ps in ``u_checker`` (limit 100 ps) and 127.0 ps over the block (limit 120 ps); the latest
register, ``u_checker/u_checkpoint_store.staging_map[78]``, at 551.1 ps. Run r14 had 53.9 and 50.4 ps. The latest
arrivals of ``u_checker``'s flops fall in two groups: 2,991 between 420 and 480 ps and 751 between 500 and 560 ps,
with none between. The clock path to the latest flop (``report_checks -format full_clock_expanded`` at SS on the
views' SPEF) runs from the level-2 buffer ``clkbuf_2_3_0_core_clk`` (BUFx12 at 194.6, 76.4 um), whose net also feeds
the clock buffers of six of ``u_checker``'s checkpoint SRAMs over 214.7 um of wire, to ``clkbuf_3_7__f_core_clk``,
whose stage takes 116.5 ps for 5.3 fF of load, against 45.4 ps for its counterpart in ``u_main``; then through the
staging group's clock gate, its own tree and two BUFx2 trim buffers that the clock tree stage had added against
estimated wires. The tree is built on estimated wires, and this branch's wire came out slower than estimated.

Rebuilding the tree means a new route. On the routed database, ``flow/clock_eco.tcl`` (commit 6ce29a9), sourced by
``flow/eco.tcl`` before its setup repair, brings a late branch forward by swapping its clock cells from LVT to SLVT,
which keeps every wire:

- in a copy, or the block, whose skew passes its limit less 10 ps, a register clock pin is late when its latest
  arrival lies in the upper half of the limit's window over the group's earliest latest arrival; an SRAM clock pin
  is late when it leads the flops' mean at FF by less than 64 ps;
- a clock buffer, inverter or clock gate is swapped only if every register clock pin below it is late, so that no
  pin on time comes earlier;
- the swaps are undone if hold goes negative at either corner; the setup repair follows, and if it cannot bring
  setup back to zero the clock swaps are undone and setup is repaired again.

Two trials on run r16's routed database (a trial folder, 4 threads), by the ECO's own measure (latest arrivals at
SS, earliest at FF, both corners loaded in one session):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Late pins
     - Cells swapped
     - ``u_checker`` skew, block skew
     - SS setup after the swaps
   * - past the limit itself (469)
     - 231
     - 97.8 ps, 107.6 ps
     - -4.8 ps (undone by the first trial's rule)
   * - upper half of the window (800)
     - 392
     - 63.4 ps, 73.2 ps
     - -34.9 ps (TNS -80.2); the setup repair then swapped 24 data-path cells to +7.8 ps

The first rule left the copy at 97.8 ps because the sinks past the limit share their branch with sinks just under it.
The second is the one committed. The swaps move setup onto the paths into the late branch's registers, which had
been using its lateness; hold improves or stays (+7.5 ps SS, +6.4 ps FF).

Run r17: the ECO with the clock swaps, and sign-off
---------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` on run r16's build folder with the flow of commit 6ce29a9 ran the ECO stage
again from run r16's routed database (the earlier stages' stamps were unchanged), then the finishing stage, the
GDS, ``signoff``, the views and the project's own checks.

The ECO's lines (``build/flow/logs/eco.log``):

- on extracted parasitics at its start: SS setup +8.3 ps, SS hold +7.5 ps, FF hold +6.4 ps;
- clock step, by its own measure: latest-arrival skew 117.2 ps in ``u_checker``, 127.0 ps over the block, 63.0 ps
  in ``u_main``; 800 late register clock pins, 8,462 on time, 392 clock cells swapped to SLVT; then SS setup
  -34.9 ps (TNS -80.2 ps), hold unchanged; skew 63.4 ps in ``u_checker``, 73.2 ps over the block, 53.1 ps in
  ``u_main``;
- setup repair: 8 endpoints, 24 cells swapped, SS setup +7.8 ps;
- 416 swaps in all, made by ``flow/eco_apply.tcl`` on the routed database.

The finishing stage read SS setup +7.8 ps, SS hold +7.5 ps, FF hold +6.4 ps, every SRAM input holding at FF by at
least 52.1 ps, 0 router violations, and 16,469 um² of cells (49%).

``signoff`` (started at 23:25, 31 minutes for its routing check, ``runs/reports/r17_signoff_summary.txt``):

``SIGNOFF PASS urtica_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run r17
   * - slack, func
     - setup +7.8 ps SS, +241.1 ps TT, +316.2 ps FF; hold +7.5 ps SS, +9.6 ps TT, +6.4 ps FF. Worst setup path
       ``u_checker/u_fp_freelist.fetch_bypass`` to ``u_checker/u_rename_stage.g_entry[54].entry_q[1]``
       (``runs/reports/r17_final_worst_setup.txt``, the finishing stage's view of it)
   * - slack, shift
     - setup +811.8 ps SS; hold as in func
   * - electrical
     - no pin over a limit at any corner in either mode; worst slew 300.4 ps at SS (limit 320 ps), worst load
       15.85 fF (limit 23.04 fF)
   * - routing
     - 0 rule markers, 0 shorts, 0 of 124,951 signal nets open, nothing above M7
   * - drc
     - passes on 76 of the die's 378 windows, 0 database wires missing from the GDS; 51,708 markers in 15 rules
       that stock blocks break too, not judged
   * - lvs
     - passes: 0 opens of 124,953 nets, 0 shorts, 0 wires missing from the GDS
   * - ir
     - VDD 2.58% (18.1 mV), VSS 2.32% (16.2 mV), at ``u_checker``'s integer free-list macro
   * - power
     - 106.2 mW at TT on the workload
   * - rtl, equiv, gatesim, bench, coverage, mutants
     - pass; mutants with survivor 12, as listed in the README

The project's own checks in the same ``make signoff`` (``build/flow/final.odb``, the views' SPEF):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Run r17
   * - ``scripts/check_floorplan.py``
     - passes: 42.9% of the core at the start (44.6% and 44.4% of the fences), 48.7% routed; fences 7.99 um apart;
       444 pins in order; 8 scan chains
   * - ``scripts/vt_mix.py``, ``scripts/cell_count.py``
     - pass: 11.71% SLVT; 123,606 cells, 9,253 flops
   * - ``scripts/clock_tree.py`` at SS
     - skew 53.1 ps in ``u_main``, 63.4 ps in ``u_checker``, 73.2 ps over the block (pass); insertion 497.3 ps at
       ``u_checker/u_checkpoint_store.staging_map[78]`` against 450 ps (open, pending row)
   * - ``scripts/clock_tree.py`` at FF
     - least SRAM clock lead 62.4 ps (pass; 57.5 ps on 4 of 28 pins before the clock step)
   * - ``scripts/gate_sim.sh reset`` and ``shift``
     - pass: no control output unknown after reset from unknown flops, and alike control outputs from every flop
       at 0 and at 1; all 8 chains shift. The shift run measured chain 1 at 1,246 flops against the 1,247 that
       stitching lists (the check does not compare them; a one-off walk of the netlist from ``scan_in[1]`` through the
       SI pins reaches all 1,247 and ends at the flop that drives ``scan_out[1]``; listed in the README)
   * - ``scripts/prove_checks_fail.sh``
     - 15 fault cases caught, 0 missed

On run r16's first sign-off database, before the clock step, the same script had measured 117.2 ps in
``u_checker``, 127.0 ps over the block and 551.1 ps of insertion at SS, and 57.5 ps of SRAM lead at FF on 4 pins
(fails). The fault run there reported one miss, ``no reset, under the pending row``: the case had run the planted
netlist under ``signoff/pending``, which lost its reset row when the check began to pass (record 15), so it tested
nothing. The case now brings a pending row of its own (commit c562db4), and on the planted netlist the reset check
then fails as it should (``FAIL binary starting values``). That commit also carried ``runs/signoff.csv`` as run
r16's first sign-off run had written it; run r17 wrote it again.

The final revision's synthesis
------------------------------

``make drop-synth`` on commit b06eb22 (the move-elimination patches on the base RTL with the parity reset gates):
116,353 cells in the synthesis report's design hierarchy, against 108,532 for the base in the same report (+7.2%;
``signoff`` counts the base as 108,508). Its placement and layout were not run in this session.

What is still open
------------------

- Insertion delay: 497.3 ps at SS against 450 ps (pending row, with the runs that tried three trees).
- The database that passes ``signoff`` comes from two runs of two flow commits (run r16 to the route, run r17 from the ECO), not
  from one ``make signoff`` from an empty build folder.
- The final revision's layout, views and sign-off, which start from this database.
