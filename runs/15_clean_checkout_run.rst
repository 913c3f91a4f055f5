Record 15: the route without snapshots, the parity reset gates, and run r15
============================================================================

Run r14's route ended at 0 violations by the router's own count, yet ``signoff`` found corner-spacing and M2
minimum-area markers and 10 wires missing from the GDS on its database (record 14). Run r11's route, written
without the router's per-pass snapshot switch, had passed those checks. The four-state reset run had failed on
every netlist since run r11 (record 12). This record removes both causes and runs the whole flow from an empty
build folder with ``make signoff``.

The snapshot switch
-------------------

With ``set_debug_level DRT snapshot 1`` the router writes its wires back to the database after every pass, so that
``flow/route.tcl`` could resume a route from its last pass in a later session. A first route of this block now fits
in a session (1 h 36 min in run r14), so the switch is off by default (``ROUTE_SNAPSHOTS=1`` turns it on) and is
part of the route's stamp. Resuming still works from a route that was written with it.

The four-state reset run
------------------------

The check failed on seven parity flops of the retirement map in each copy, whose next state synthesis had built as
``AO21(w, a, NOR2(b, w))``, with ``w`` the flop's own state. During reset that is ``w | ~w``, which real gates
resolve to the reset value and a four-state simulator does not (record 12). The fault injection flips the parity
bit, so its next state holds its own state in both polarities, and any merge of the reset into that logic can end
this way. The data bits hold their state through a multiplexer only and never showed it.

``rtl/urn_retire_map.sv`` now sends each entry's parity bit through a reset gate of its own (``urn_reset_set`` or
``urn_reset_clear`` in ``rtl/urn_reset_gate.sv``, by the bit's reset value), which ``flow/synth_keep.tcl`` keeps as
a module, so that synthesis maps it apart from the data's logic. The script asserts that it keeps exactly 130
modules (the two copies and 128 gates). This is the base RTL's second change after freeze, made because the
requirements ask for a four-state simulation in which no control output is unknown after reset. A first trial that
only restructured the RTL, without keeping the gates, also passed (108,711 cells), but only because synthesis
happened to map it differently, so it was not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesized netlist
     - Cells
     - Four-state run
     - Runs from 0 and from 1
   * - before (RTL of commit a084852)
     - 108,446
     - fails (``GATE RESET FAIL``)
     - pass
   * - parity reset gates kept (commit 95614b1)
     - 108,508
     - passes
     - pass, alike control outputs

``signoff run --only lock,design,bench,coverage,mutants`` on the new RTL passed (15 of 15 bench items), but its
mutant run listed a new survivor beside the known one (number 12, the copy's ``in_ready`` without its busy term):
number 16, the core reset pin inverted in ``urn_reset_sync``'s scan-mode bypass, which no bench test raised
``scan_mode`` to reach. The ``resets`` test now runs the bypass: ``scan_mode`` raised during a core reset and the
pin released, where ``decode_ready`` must rise two cycles sooner than through the synchronizer (25 cycles against
27) and stay high; a pin pulse in ``scan_mode`` in mid-traffic; and a reset through the synchronizer once
``scan_mode`` is low again. The bench model expects quiet outputs from the cycle after the pin falls in
``scan_mode``. On a scratch copy of the RTL with mutant 16 applied, the test fails (``decode_ready not back within
200 cycles``), and the mutant run then caught 29 of 30 mutants, with number 12 the only survivor. The final
revision's bench patch was regenerated for the new line numbers and gives the same patched bench as before (16 of
16 items pass).

Run r15 from an empty build folder
----------------------------------

``make signoff SIGNOFF_RECORD=--record`` from an empty build folder, flow of commit 7ddeaad (RTL of commit 95614b1),
stages on 12 threads and the route on 14. It started at 15:00 on the session's clock and reached the detailed
route at 16:00. Figures are the stages' ``report_corners`` lines (SS setup and hold at both corners, in ps, on
estimates).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - SS setup
     - SS TNS
     - SS hold
     - FF hold
   * - placement (``place.odb``)
     - +31.2
     - 0.0
     - n/a
     - n/a
   * - clock tree
     - -5.4
     - -29.2
     - +10.6
     - +5.4
   * - first global route, before repair
     - -130.2
     - -46,231.4
     - -16.4
     - -57.4
   * - first round (206 buffers, 657 resized, 161 hold buffers), legalized and routed
     - -5.4
     - -17.4
     - +15.4
     - +12.6
   * - second round (137 slew buffers in 70 nets, 136 swaps, 37 hold buffers)
     - -1.7
     - -3.0
     - +15.4
     - +14.8
   * - shift mode, after its hold repair (9 hold buffers)
     - n/a
     - n/a
     - +34.4
     - +15.0

Run r14's second round ended at -12.0 ps (TNS -28.8). The global route had no overflow. The detailed route:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pass
     - Run r15
     - Time
     - Run r14
   * - 0
     - 47,366
     - 21 min 24 s
     - 42,283
   * - 1
     - 12,438
     - 30 min 28 s
     - 8,997
   * - 2
     - 10,645
     - 26 min 12 s
     - 6,360
   * - 3
     - 3,036
     - 15 min 56 s
     - 285
   * - 4
     - 2,313
     - 7 min 19 s
     - 64
   * - 5
     - 1,972
     - 6 min 23 s
     - 15
   * - 6
     - 1,861
     - 6 min 54 s
     - 15
   * - 7
     - 1,846
     - 7 min 0 s
     - 0

Peak memory was 45.5 GB in pass 1. The router's report after pass 5, binned by ``scripts/route_markers.py``,
put 1,942 of its 1,972 markers in one 20 um square, x 80 to 100 um and y 0 to 20 um (Short M2 356,
Lef58EolKeepOut M4 323 and M2 252 over the whole die). The route was stopped at 18:02, during pass 8. At six to seven
minutes a pass and 1% fewer markers in pass 7, it could not end in time for a sign-off run in the session, and
the machine was better used for the placement trial below and for CI. No routed database was written, so the
snapshot switch's part in run r14's markers is still untested.

The square
----------

A one-off OpenROAD Python session read ``grt_shift.odb`` and counted the cells whose centres lie in each 20 um
square of the strip, without taps and fillers:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Square (x, y 0 to 20 um)
     - Cells
     - Signal pins
     - Largest groups
   * - x 80 to 100
     - 2,035
     - 6,113
     - 1,196 top-level logic cells, 255 hold buffers, 187 input buffers
   * - x 40 to 60
     - 1,708
     - 4,704
     - 482 logic, 357 hold buffers, 276 flops
   * - x 160 to 180
     - 1,689
     - 4,727
     - 675 logic, 315 hold buffers, 183 flops
   * - x 120 to 140
     - 1,250
     - 3,236
     - 248 hold buffers, 246 buffers, 228 logic

The square's top-level logic is two-input NAND, NOR and XOR cells, fed by other top-level logic (1,977 inputs) and
by the compare unit's registers (170), so the compare unit's combinational cone landed there. Fill of the strip's
rows at global placement was 75.3% between x 90 and 100 um, against 41 to 52% inside the blockage (x 115 to
205 um) and 56 to 64% at x 30 to 60 um; at the global route it was 72 to 74% at x 80 to 100 um. Over record 14's
span of x 80 to 120 um, global placement filled 57% of the rows in run r15 and 51% in run r14, and the global route
72%. The netlists differ by the 62 cells of the parity reset gates, inside the fences, and the placer's result
moved with them.

A placement trial
-----------------

The blockage of ``flow/global_place.tcl`` was widened in a copy of the script to the whole strip (x 0.5 to 258.7 um,
the same 80%) and global placement run again from ``scan.odb`` on 12 threads, in a trial folder. The fill at
x 90 to 100 um fell from 75.3% to 64.1% and at x 50 to 60 um from 64.2 to 49.9%, and the strip's ends took more
(x 240 to 250 um: 51.1% against 0.5%). The peak did not go, because the cone sits where its drivers and loads pull
it. In 20 um squares of y 0 to 20 um, the square at x 80 to 100 um went from 1,712 cells and 5,694 signal pins to
1,580 and 5,346, still the most in the strip (x 100 to 120 um: 1,328 and 4,379).

A second trial padded the 3,067 top-level logic cells (no hierarchy in the name, no flop, clock gate, buffer or
inverter) by one site on each side with ``set_placement_padding -instances`` before the same global placement. The
fill and the squares' counts came out exactly as without it: the padding serves the detailed placer, and global
placement does not read it.

A third trial kept the whole-strip blockage at 80% and added one at 60% over the cone's span, x 75 to 115 um. The
strip's rows then came out at 24 to 45% in every 10 um of x between x 10 and 260 um, and of the five 20 um squares
counted from x 40 to 140 um none held more than 1,009 cells or 3,452 signal pins. ``flow/global_place.tcl`` now places with these two blockages
(commit 77a4cdb, the strip's blockage running over the core's full width, x 2.16 to 261.36 um). From run r15's
scan database on 12 threads, the committed stage gives:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - 20 um square, y 0 to 20 um
     - Cells, run r15
     - Signal pins, run r15
     - Cells, commit 77a4cdb
     - Signal pins
   * - x 40 to 60
     - 1,146
     - 3,859
     - 891
     - 3,104
   * - x 60 to 80
     - 833
     - 2,930
     - 1,010
     - 3,445
   * - x 80 to 100
     - 1,712
     - 5,694
     - 893
     - 3,078
   * - x 100 to 120
     - 1,151
     - 3,897
     - 992
     - 3,419

(global placement, before placement repair). After placement repair the densest of the six squares counted (x 40 to
140 and 160 to 180 um) was x 160 to 180 um with 1,228 cells and 3,912 pins, the strip's rows were at 26 to 59% filled, and setup was +32.2 ps.

``make grt`` then ran the committed flow on from there (12 threads), as run r16. The first global route had no overflow.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage, commit 77a4cdb
     - SS setup
     - SS TNS
     - SS hold
     - FF hold
   * - clock tree
     - -8.6
     - -18.4
     - +6.4
     - +13.3
   * - first global route, before repair
     - -156.2
     - -35,205.5
     - -71.7
     - -73.4
   * - first round (1,229 slew buffers in 578 nets, 209 buffers, 317 hold buffers), legalized and routed
     - -24.8
     - -58.0
     - +15.2
     - +11.6
   * - second round (115 slew buffers in 55 nets, 181 swaps, 25 hold buffers)
     - -10.2
     - -31.4
     - +15.3
     - +13.0

The strip's rows after the second round were 34 to 48% filled from x 80 to 120 um (run r15: 69 to 74% at its
global route) and reached 76.1% and 75.2% at x 140 to 160 um, where the clock tree and the repairs add most of their
buffers. The shift-mode stage was stopped unfinished at 19:50 to land the session's work, so no route of this
placement has run.

What was not run
----------------

No sign-off run, view or own check ran on run r15, since its route did not end. The clock tree's insertion and the
slew of run r14's 7 pins were not measured again. Run r14's figures stand in the pending rows, whose reasons now
name run r15's route.

The final revision's placement
------------------------------

``make drop-place FLOW_THREADS=3`` ran beside run r15's first stages on the flow of commit a084852, before the
parity reset gates: 116,096 synthesized cells (+7.1% on the base's 108,446), 48% of the core after placement repair,
and +22.0 ps of setup there. Three threads do not repeat the flow's pinned count, so these figures are only a
preview of that revision's own run.

CI
--

A clean clone of commit 77a4cdb (the two blockages) passed ``.ci/run`` with an empty HOME in 10 min 24 s (``make ci``
624 s, ``FLOW_THREADS=4``), with the same results: floorplan 43 items, one surviving mutant (number 12). Before
it, a clean clone of commit 7ddeaad passed ``.ci/run`` with an empty HOME in 11 min 22 s (``make ci`` 682 s,
``FLOW_THREADS=8``): lock, design, bench (15 of 15), coverage and mutants (one survivor, number 12) of the base,
the final revision's bench (16 of 16), the flow through scan stitching, the early run, and the floorplan (43 items),
Vt and cell-count checks.

What next
---------

- Route commit 77a4cdb's placement (``make signoff`` from an empty build folder), and watch the strip in the
  router's first passes against run r14's (8,997 markers after pass 1) and run r15's (12,438).
- A route without the snapshot switch and a ``signoff`` run on it, to settle the markers of run r14.
