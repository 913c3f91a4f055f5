Global-route overflow over the checkpoint macros, and resuming a route
=====================================================================

This record follows record 09. It runs the committed flow (run r09: the barred cells and the area script) to its
global route, finds that the first global route overflows over the checkpoint macro rows and that its repair
iterations wreck timing, changes placement and the global router's derating at that cause, and runs the result
(run r10). It also makes a resumed route step the router, measured on a window, and measures the final
revision's synthesis with the new cell list. Every figure names the run and the commands that made it.

Run r09 to global route
-----------------------

``make grt`` from an empty stage set (flow of commit e4fdcee, RTL of commit 18266de, stages on 12 threads):

- synthesis 13,491.4 um² (``build/flow/reports/synth_stat.txt``); placement 111,298 cells, 14,953 um² (45%), setup
  +28.9 ps after repair, the same figures as the three-thread placement of record 09, so placement does not depend on
  the thread count;
- clock tree: trim 2,217 buffers; SS setup -19.5 ps (TNS -65.9), FF hold +6.3 ps (run r08: -14.8 and +6.2);
- global route: the stage's first ``global_route`` needed 31 of its 50 extra iterations to clear the overflow, and
  left 1,555,984 um of wire (run r08 1,358,527). On its parasitics, before any repair: SS setup -715.8 ps (TNS
  -120,824.7 ps), SS hold -232.1 ps, FF setup -190.8 ps, FF hold -176.1 ps (run r08 at the same point: -48.9 ps SS
  setup, -7.0 ps FF hold). Setup missed at the fast corner and hold by 176 ps mean clock and data nets that the
  iterations sent far round. The stage was stopped there (50 minutes in), since repair from that point would only
  hide the detours.

Where the global router overflows
---------------------------------

To see the overflow before the extra iterations, the stage's first global route was repeated with
``-congestion_iterations 0 -allow_congestion`` and its congestion report mapped in 10 um bins with
``scripts/congestion_map.py`` (new; maps in ``runs/reports/r09_r10_congestion_maps.txt``):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Database
     - Overflow
     - Horizontal
     - Vertical
   * - run r09 after the clock tree
     - 10,366
     - 9,744
     - 622
   * - run r08 after its global-route stage's repairs
     - 4,709
     - 4,228
     - 481

In both runs nearly all of it lies in two patches, x 10 to 70 um and y 70 to 125 um in ``u_main`` and the
mirror image, x 190 to 230 um, in ``u_checker``: over and between the ten checkpoint macros of each copy, worst over
the pair at x 38 to 50 um and the single column at x 62 to 68 um. It is almost all horizontal. The macros'
abstracts block M1 to M4, so over a macro row M6 is the only horizontal signal layer, and the read rows and write
data of ten macros cross the rows there or through the 10 um gaps between rows. The sources of the overflowing gcells are checkpoint read
rows, ``ckpt_map`` bits and the mux logic that joins them.

The two netlists differ little there: signal pins per net 3.45 against 3.51, HPWL after the clock tree 990,486
against 946,632 um (+4.6%), and in the macro region 53,339 against 51,973 signal pins (+2.6%) on the same cell area.
The difference lies in how close to the macros that logic sits: run r09's area mapping gives smaller cells, and
the placer, blind to routing, packs the same pins nearer the rows.

Trials at global placement
--------------------------

Each trial places ``build/flow/scan.odb`` of run r09 (4 threads) and runs the first global route without extra
iterations; overflow is the sum of the congestion report.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Trial
     - Placement, and the derating of M5 to M7 in the global route
     - Overflow
     - Horizontal
   * - t0
     - run r09's global placement (density 0.52), 0.20
     - 6,870
     - 6,428
   * - t3
     - run r09's global placement, 0.10
     - 4,317
     - 4,046
   * - t1
     - routability-driven, without the global route's derating, 0.20
     - 8,108
     - n/a
   * - t1b
     - routability-driven, judged with the stage's derating (M2 0.50, M3 0.40, M4 to M7 0.20), 0.20
     - 3,525
     - 3,095
   * - t2
     - routability-driven, judged with M5 to M7 at 0.10, 0.10
     - 5,127
     - 4,592
   * - t4
     - the placement of t1b, 0.10
     - 1,935
     - 1,570

The placer's routability mode needs the global router's derating to see any congestion (t1 against t1b). Judged
with the stricter upper derating it spreads the macro rows' logic further (t1b against t2), and the global router
then routes best with the lighter one (t4). Lighter derating of M5 to M7 is backed by run r08's route, which used
39%, 28% and 15% of these layers' derated tracks while M2 and M3 carried 60% and 59%
(``runs/reports/r08_grt_summary.txt``).

Fix (``flow/global_place.tcl``, ``flow/grt.tcl``): global placement is routability-driven and judges with M2 0.50,
M3 0.40 and M4 to M7 0.20; the global-route stage derates M5 to M7 by 0.10 (M2 0.50, M3 0.40, M4 0.20 as before).
The new global placement gave exactly t4's overflow (1,935) on 12 threads.

Run r10
-------

Run r10 is the flow of commit 6932353 on the RTL of commit 18266de (stages on 12 threads), from global placement on
(synthesis, floorplan and scan swap as in run r09). Figures against run r09 and run r08:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r10
     - r09
     - r08
   * - cells, area and SS setup after placement
     - 111,714; 15,013 um² (45%); +33.6 ps
     - 111,298; 14,953 um²; +28.9 ps
     - 111,701; 15,802 um²; +34.2 ps
   * - clock tree: trim buffers; SS setup; FF hold
     - 1,892; -23.6 ps; +5.2 ps
     - 2,217; -19.5 ps; +6.3 ps
     - 1,890; -14.8 ps; +6.2 ps
   * - first global route after the tree, without extra iterations: overflow
     - 2,148
     - 10,382
     - n/a
   * - the stage's first global route: extra iterations; wire length
     - 9; 1,489,582 um
     - 31; 1,555,984 um
     - n/a; 1,358,527 um
   * - on its parasitics, before repair: SS setup; FF hold
     - -92.5 ps; +3.4 ps
     - -715.8 ps; -176.1 ps
     - -48.9 ps; -7.0 ps
   * - after the stage's repairs: SS setup; SS and FF hold
     - +16.5 ps; +10.0 and +2.9 ps
     - not run
     - +20.2 ps; +6.9 and +7.1 ps

(``runs/reports/r10_grt_summary.txt``; the stage added 367 slew buffers, 184 setup buffers and 128 hold buffers.)
The leftover overflow lies at the single macro column of each copy (x 60 to 70 um in ``u_main``, next to the
fence's open logic), where the stage's extra iterations still lengthen the wire: run r10's global route is 9.6%
longer than run r08's (M2 demand 358,496 against 340,931). The overflow after the tree is in the maps report.

Run r10's route (``make route``, 14 threads) was stopped in its first pass when the machine was restarted, and
its build folder was lost. Run r11 repeats run r10 from an empty build folder and routes it (record 11).

Resuming a route
----------------

Record 09 made the flow write the database after each routing pass, and ``ROUTE_RESUME=N`` start from pass N's.
Tried on a window (``scripts/crop_window.tcl``, x 60 to 90 um and y 50 to 80 um of run r06's ``u_main``, one
thread; the constraints were left out because the window has no clock port):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Route
     - Passes
   * - from the global route, stopped after pass 1
     - pass 0: 915 violations, 8 min 16 s; pass 1: 134
   * - resumed from pass 1 with the router's own schedule (record 09's ``ROUTE_RESUME``)
     - passes 0, 1 and 2 in incremental mode: 181, 181 and 181 violations, 7 min 23 s, 8 min 27 s and 5 min 31 s;
       pass 3: 0 violations, 6 min 31 s
   * - resumed from pass 1, stepped (``flow/route.tcl`` now)
     - one incremental pass: 181 violations, 9 min 3 s; pass 3: 0 violations, 9 min 54 s (with the global-place
       trials running beside it)

With wires in the database the router takes its first three passes in incremental mode, which routes only nets
without wires: each found the same 181 violations and repaired none, at the cost of a full pass. A resumed route
now runs the router one pass at a time (``detailed_route -single_step_dr`` and the router's step command): one
incremental pass, which reads the violations, then the router's repair passes from the one after pass N (pass 3 at
the earliest), to pass 40 at most, until none is left. On the block this saves two passes over the whole die. A
stepped route writes no pass database, so it has to end in the session that starts it; the pass databases that it
started from stay. The whole block has not been resumed yet.

The final revision with the new cell list
-----------------------------------------

``make drop-src`` and the final revision's flow through placement (``BUILD=build/flow/final_revision``, 2 and 4
threads): synthesis 14,381.5 um²; placement 119,710 cells, 15,986 um² (48%), +26.9 ps after repair, 12.0% SLVT.
``scripts/check_floorplan.py --revision final`` on it: 41 of 41 passed; at the start 45.5% of the core (the
specification's 46%, at most 47%) and 47.4% and 47.5% of the fences (at most 49%).

Open after this record
----------------------

- The route of this flow, with its time and pass counts (record 11).
- The overflow left at the single macro column of each copy, and the 9.6% longer global route than run r08's.
- A resumed route of the whole block: the stepped resume has run only on the window.
- The final revision with the committed placement and derating: it was placed with the flow before them.
