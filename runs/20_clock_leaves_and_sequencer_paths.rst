Record 20: leaf clock nets round the congestion, the base's sign-off, and the final revision's sequencer paths
==============================================================================================================

Run r25's sign-off failed on five clock pins' slew (record 19). This record holds the cause, the flow change that
keeps leaf clock nets short (commit 4c00fc9), run r27, which laid out the base again from the second global-route
round with that change and took its database to ``SIGNOFF PASS``, and the final revision's change for its three sequencer paths (commit
211b6f8) with run r28, which took it to global route.

Five clock pins over 60 ps at TT
--------------------------------

The five pins of run r25 sit on two leaf nets of ``u_checker``'s map entries. One leaf of entry 2 reaches four
flops that lie within 12 um of each other, from a buffer that the tree builder had put 24 um away, halfway to the
clock gate; the router took that net 90 um round the crowded map registers, 57 um of it on M2 and M3, for 3.0 kOhm
and 17.8 fF. A leaf of entry 21 joins two flops 23.5 um apart and was routed over 107 um. The clock pins of the
first came to 70.0 to 71.9 ps at TT and the second's to 63.8 ps, against the 60 ps that ``signoff`` allows ASAP7's
clock pins; every other clock pin was under 50 ps.

The detour is the global router's. Its guides for the first net already ran 40 um south and back, on M2 and M3,
after the first global route. The router keeps a clock net on the clock layers (M4 to M7) only above the last
buffer: a net that reaches a register's clock pin counts as a leaf and is routed as a signal, round congestion
like any other. On the global routes the same five pins stood out at SS (64.7 to 84.3 ps, estimated from the
guides), and the next pin was at 51.8 ps.

The change: leaf nets shortened on the global routes
----------------------------------------------------

Commit 4c00fc9 adds ``repair_clock_leaves`` (``flow/clock_cells.tcl``). It runs in the second global-route round,
after the clock cells are put back at their clock-tree places and before that round's repair, and again at the end
of the shift-mode stage. Each leaf net with a flop's clock pin above 50 ps at SS on the global routes is made short,
so that the wire it spanned goes to the net above it, which is a clock net on M4 to M7. Its buffer moves to the
middle of its flops, or, where the flops spread over more than 16 um, it keeps the flops on one side of their widest
gap and a copy of it, driven by the same net, takes the rest. Nets that also drive clock gates or tree buffers are
left alone, since the trim balanced their branches. The moved and added buffers are legalized with the rest of the
tree held, their nets are routed again incrementally, and the clock cells are held for the rest of the round.

An edit after an estimate leaves the estimator with a list of changed nets, and the next repair then refuses to
start (EST-0104), because estimating on the global routes does not clear that list. The step therefore ends with an
estimate by placement, which clears it, and then the estimate on the global routes.

On run r25's global-route database (a trial folder, 12 threads) the step treated four nets: the two above, and two
trim nets of three and seven flops spread over 52 and 65 um, whose pins were at up to 92.4 ps. Afterwards no flop
clock pin was above 50 ps. The round's first report after the step reads the timer before its figures settle (hold
-26.5 ps at SS); a second estimate read hold +9.0 ps at SS and -4.6 ps at FF, and the round's own repair then ended
at the figures below.

Run r27
-------

Run r27 is ``make signoff SIGNOFF_RECORD=--record`` of commit 4c00fc9 in run r25's clone and build folder. The
stages up to the first global-route round had the same inputs, by content, so they stood as run r25 made them, and
the flow ran from the second global-route round on (12 threads, routing on 14).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - design, SS setup
     - loop, SS setup
     - other figures
   * - global route, second round
     - +3.6 ps (TNS 0)
     - +112.7 ps
     - four leaf nets shortened (two split, one buffer moved, one split trim net); hold +15.2 ps SS, +14.6 ps FF
       (run r25: +3.6 ps, +112.9 ps, hold +15.0 ps at both)
   * - shift-mode hold repair
     - n/a
     - n/a
     - no leaf net above 50 ps; shift hold +37.0 ps SS, +15.1 ps FF (as run r25)
   * - detailed route
     - n/a
     - n/a
     - 0 violations after pass 8 in 1 h 47 min, peak 43.6 GB (``runs/reports/r27_route_summary.txt``)
   * - ECO, on its extraction
     - +25.9 ps
     - +116.8 ps
     - FF hold -3.3 ps before the hold step, +5.9 ps after its 6 swaps of clock cells to SLVT
   * - finishing stage
     - +25.9 ps
     - n/a
     - SS hold +19.3 ps, FF hold +5.9 ps; every SRAM input holds at FF by at least 51.8 ps; 16,448 um² (49%)

The route's markers were 41,026 after pass 0, 8,156 after pass 1, then 6,446, 215, 56, 41, 41, 6 and 0 (run r25:
40,486, 8,098, 6,366, 274, then 42 down to 0 after pass 14). It has 1,264,535 um of wire and 1,559,144 vias. The
worst setup path is again the core reset synchronizer's fanout into ``u_main/u_retire_map.g_entry[27]``'s clock gate
enable (``runs/reports/r27_final_worst_setup.txt``), and the ECO's hold step started, as on run r25, at
``clkbuf_3_0__f_core_clk`` (+4.5 ps at ``u_main/u_checkpoint_store.staging_id[0]``).

Sign-off of run r27
-------------------

``make signoff`` ran ``signoff -j 8 --record``: every clock item passed, with the worst clock-pin slew at TT now
41.6 ps (``u_checker/u_input_queue.head_entry[68]``), and the clocks check failed only on its pending row, under
which nothing failed any more:

``SIGNOFF FAIL urtica_ren (not signed off): 27 passed; failed: clocks``

Commit 1641da2 removes that row, and ``signoff run signoff/urtica_ren.toml -j 6 --record`` then ran once more on
the same database (``runs/reports/r27_signoff_summary.txt``):

``SIGNOFF PASS urtica_ren: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable)

It took 44 minutes on 6 jobs, beside the project's own checks and run r28.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Run r27
   * - slack, func
     - setup +25.9 ps SS, +248.8 ps TT, +320.4 ps FF; hold +19.3 ps SS, +14.1 ps TT, +5.9 ps FF
   * - slack, shift
     - setup +789.5 ps SS; hold as in func
   * - clocks
     - clock-pin slew at TT at most 41.6 ps (limit 60 ps), 0 of 9,255 pins over; port registers within 26.1 ps of
       the mean arrival at SS (limit 62.5 ps)
   * - electrical
     - no data pin over; worst slew 295.9 ps at SS (limit 320 ps), worst load 19.39 fF (limit 23.04 fF)
   * - routing, lvs, drc
     - 0 rule markers, shorts and opens; lvs 0 opens of 125,239 nets; drc deck passes, 0 database wires missing
       from the GDS
   * - ir, power
     - VDD 2.60%, VSS 2.33%; 107.0 mW on the workload at TT
   * - bench, coverage, mutants, gatesim, equiv
     - 15 of 15; lines 99.71%, branches 99.61%; 29 of 30 and 20 of 20; both netlists from four starts; 9,255 of
       9,255 registers proved equal

The project's own checks ran in ``make signoff`` after its ``signoff`` run, on the same database, and all nine
passed: floorplan 47 of 47 (42.7% of the core at the start, 48.6% routed; fences 7.99 um apart, every cell inside
its fence; 444 pins in order), Vt mix (SLVT 10.81% of 123,892 cells), cell count (9,255 flops), clock tree at SS
(skew 65.0 ps in ``u_main``, 68.1 ps in ``u_checker``, 82.5 ps over the block; insertion 540.7 ps against 450 ps,
open in ``signoff/pending``) and at FF (SRAM clock lead at least 75.8 ps), allocation loop +109.2 ps at SS into the
map flops and +170.2 ps into the head buffers (``loop_slack.py`` on the views' SPEF), the four-state reset run
(2,334 checks from unknown, all-0 and all-1 flops), the scan shift through the eight chains (lengths and polarities
as listed by scan stitching), and the damaged-input cases (18 of 18 caught). ``make signoff`` itself exited
non-zero, because its own ``signoff`` run had failed on the pending row.

The final revision's sequencer paths
------------------------------------

Run r26 left the final revision at -24.3 ps at SS after the second global-route round, on ``u_recovery``'s
``decode_ready``, ``checker_ready`` and ``took_checker``. Their path started at the sequencer's step register,
crossed to a copy as the stream index (about 270 ps of wire buffers), chose the retirement map's quarter there,
came back as the stream entry (about 240 ps more) and ran through the parity exclusive-ors into ``fault_next``.

Commit 211b6f8 changes the final revision's patch in two places. ``decode_ready`` and ``checker_ready`` take the
registered ``fault``: ``fault_next`` differs from it only while the sequencer streams (active, step 5 to 8), when
``active_next`` is high, since start needs the sequencer idle and finish needs step 12, so both readies are low
either way. Yosys proves the new ``urn_recovery`` equivalent to the base's on every output (338 of 338 points,
stream-index ports left out), and the same proof fails when the fault term is dropped. The sequencer now gives the
copies the index that its step register will hold after the coming edge, its own reset included, and each copy
registers it beside its retirement map (reset to 3, the reset step's index), so the index no longer crosses from
the top in the critical cycle. A monitor bound into a separate Verilator build of the bench compared each copy's
registered index with the sequencer's step in every cycle after reset: equal in all twelve runs, and it fired on a
wrong reset value and on a missing decrement. The monitor is not part of the bench, since ``signoff`` holds the
bench to the design's ports.

The final revision's bench passes 16 of 16 (2,355 eliminated moves, restore 4 cycles, recovery 30 cycles);
coverage lines 99.76% and branches 99.37%; mutants 29 of 30 with the known survivor and control mutants 20 of 20;
the base's bench 15 of 15. The four-state reset run passes on the final revision's synthesized netlist from
unknown, all-0 and all-1 flops.

Run r28 is ``make drop-grt`` of commit 71219b5 on 6 threads, beside run r27's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - design, SS setup
     - loop, SS setup
     - other figures
   * - placement
     - +30.2 ps
     - +130.0 ps
     - 119,757 cells, 16,055 um² (48%), SLVT 12.2%; 115,575 synthesized cells (``cell_count.py``, +6.7% on the base), 9,813 scan flops
   * - clock tree
     - -11.9 ps with the reserve
     - +88.1 ps
     - hold +7.8 ps SS, +5.0 ps FF
   * - global route, before repair
     - -358.0 ps (TNS -81,871.2) with the reserve
     - n/a
     - run r26: -183.4 ps, TNS -50,877.7 ps
   * - global route, first round
     - -41.9 ps (TNS -403.9) with the reserve
     - +58.1 ps
     - hold +14.1 ps SS, +11.7 ps FF; every failing endpoint a map flop (run r26: -48.7 ps, TNS -1,020.2)
   * - global route, second round
     - +4.8 ps (TNS 0)
     - +108.6 ps
     - four trim nets of 6 to 8 flops spread over 67 to 112 um split (worst clock pin 99.8 ps at SS before), one
       of them split again in a second pass; hold +15.5 ps SS, +13.9 ps FF (run r26: -24.3 ps on the three
       sequencer flops)
   * - shift-mode hold repair
     - n/a
     - n/a
     - no leaf net above 50 ps; shift hold +37.4 ps SS, +15.1 ps FF

The three sequencer endpoints no longer fail, and the second round ends positive with the loop over its reserve.
The stages ran on 6 threads, so their databases are not the ones the pinned 12 threads give; the final
revision's layout has still to be run on 12 threads, routed alone on the machine, and signed off.
