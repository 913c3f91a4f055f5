Record 19: retires during the reset rebuild, the input queue's grant count and the allocation loop's reserve
============================================================================================================

Three faults were found in the base of run r17, whose database passed ``signoff``: two in the RTL and one unmet target of the specification. This
record holds the fixes, the tests that show them, and the layout runs that followed: run r23, which traced where
the allocation loop loses its margin, run r24, a placement trial of the flow change, run r25, ``make gds`` of
commit b265cfb from an empty build folder (the closing run of the base with the new RTL), and run r26, the final
revision to global route on 3 threads.

Retires and resolves during the reset rebuild
---------------------------------------------

The specification's section Reset of one domain has retires and resolves ignored until the reset rebuild ends.
T0 registered ``retire_valid`` whenever the synchronized core reset was low, and dropped ``resolve_valid`` only
while ``flush_req`` was high, which it is not during the reset rebuild. A retire of f5 on tag 100 in a cycle
between the release and the rise of ``decode_ready`` therefore reached both retirement maps (or, two and three
cycles after the release, the rebuild itself), while the free list still handed tag 100 out: after a recovery tag
100 had two owners, and both copies agreed, so the compare saw nothing. A mispredict resolve in the same window
restored a checkpoint that was never written. Commit 75efde0 drops both at T0 while the sequencer is active with
``flush_req`` low, which ends in the cycle before ``decode_ready`` rises.

One-cycle drops of ``dispatch_ready``
-------------------------------------

``in_ready`` was (spare count = 0), the rule n + 3 <= 4, which takes three groups to be on their way in every
cycle. After the single rename stall that a one-cycle drop causes, n stayed at 2 for three cycles while the groups
granted before kept arriving, so ``decode_ready`` was low for three cycles and the queue then ran empty for two.
Commit 75efde0 counts the groups that can still arrive from registered state: the group arriving (``in_valid``),
the copy's ``in_ready`` of the previous cycle, and the one this ``in_ready`` grants.

The tests
---------

Commit b55832d adds ``reset_rebuild`` (end of the ``resets`` run) and ``dispatch_drops`` (start of the
``backpressure`` run) to the bench and to the final revision's bench patch. ``signoff run --only bench``:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - RTL
     - ``dispatch_drops`` (10 isolated drops)
     - ``reset_rebuild``
   * - base, commit b6d678f
     - fails: 20 dispatch bubbles, ``decode_ready`` low in 30 cycles (3 per drop)
     - fails: ``resets`` sees group 1671 dispatched with wrong tags; alone, the retire fails at offsets 2, 3 and 6
       to 26 after the release and the resolve at 23 to 26
   * - final revision before the fix
     - fails the same way
     - fails: group 1685 dispatched wrong
   * - base and final revision, commit b55832d
     - 0 dispatch bubbles, 10 groups held, ``decode_ready`` low in 10 cycles (at most 1 per drop), seeds 1 to 9
     - 54 retires and 54 mispredicts ignored in 55 rebuilds, both acted in the cycle ``decode_ready`` rose

Bench 15 of 15 (base) and 16 of 16 (final revision). Coverage on commit b55832d: lines 99.71% (682 of 684),
branches 99.61% (253 of 254); mutants 29 of 30 with the known survivor (the copy's ``in_ready`` without its busy
term), control mutants 20 of 20. The new mutant ``'~flush_req' stuck at 0`` in ``u_io_stage.reset_rebuild`` is
caught by ``resets``. The acting case (a retire and a mispredict in the cycle ``decode_ready`` rises) cannot be a
legal pair after a reset, since no tag or checkpoint has been handed out, so the bench's scoreboard does not model
it and the test checks its effect directly.

Where the allocation loop loses its reserve
-------------------------------------------

The specification keeps 100 ps of setup slack at SS on the allocation loop. Run r17 passed ``signoff`` with the loop as
the block's worst path at +7.8 ps (``u_checker/u_fp_freelist.fetch_bypass`` to
``u_checker/u_rename_stage.g_entry[54].entry_q[1]``), with two hold buffers on it (HB4xp67, 82.7 and 86.2 ps). Run
r23 ran the flow of commit b6d678f to the clock tree on 8 threads and read the loop's paths
(``report_checks -to`` the map flops' D pins at SS):

- at placement, with ideal clocks, the loop keeps more than 130 ps (run r24 below);
- at the clock tree it had +22.3 ps. The worst path starts at the free list's ``fetch_bypass`` flop, whose clock
  arrives 58.5 ps after the map entry's, and drives a three-level BUFx2 fanout tree and a chain of small cells
  (INVx1 at 211 ps slew, OR3x1 at 218 ps) that repair had left alone because the path met its margin;
- none of the 200 worst loop paths held a hold buffer at the clock tree. The hold buffers of run r17's path came
  later, from the global-route rounds' hold repair, which inserts a buffer wherever the load keeps zero setup slack.

Every repair stage worked to the block's zero-slack target with margins of 0 to 30 ps, and nothing held the loop to
its reserve.

Attempt 1: the reserve as the loop's own uncertainty in repair
--------------------------------------------------------------

Commits 1932699 and b265cfb give the loop's registers (the 896 map flops and the 384 head-buffer flops of both
copies) 140 ps of setup uncertainty (the sign-off 40 ps plus the reserve) and the plain 8 ps of hold uncertainty
in placement repair, the clock-tree stage and both global-route rounds, and in the ECO's last swap step; a pin's
uncertainty replaces the clock's for both checks, so the hold figure has to be set as well (without it SS hold read
14.4 ps instead of 6.4 ps on run r23's clock-tree database). Setup repair then works on the loop until it has its
reserve, and hold repair keeps its buffers off it. The finishing stage, the views and ``signoff`` time with the
plain constraints. Each stage prints the loop's worst slack (``flow/setup.tcl``, ``report_loop_margin``).

Run r24 repeated placement repair from the committed flow's global placement on 4 threads: the loop +131.0 ps, the
design +32.2 ps (as without the change), 11 more SLVT cells. Run r25 is ``make gds`` of commit b265cfb in a clean
clone with an empty build folder, stages on 12 threads:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - design, SS setup
     - loop, SS setup
     - other figures
   * - placement
     - +30.3 ps
     - +130.4 ps
     - 111,549 cells, 15,018 um² (45%); 108,267 synthesized cells (``cell_count.py``), 9,255 scan flops
   * - clock tree
     - -8.1 ps (TNS -30.2)
     - +77.6 ps
     - hold +5.6 ps SS, +10.0 ps FF (run r20: -8.6 ps, hold +6.4 / +13.3 ps)
   * - global route, first round
     - -33.3 ps with the reserve
     - +66.7 ps
     - hold +15.0 ps SS, +11.4 ps FF; no overflow (M2 63.8%, M3 60.1%)
   * - global route, second round
     - +3.6 ps (TNS 0)
     - +112.9 ps
     - hold +15.0 ps at both corners (run r20: -10.2 ps, TNS -31.4 ps)
   * - shift-mode hold repair
     - n/a
     - n/a
     - shift hold +37.0 ps SS, +15.1 ps FF

The stages took 20 min from synthesis to the clock tree's end, 46 min for the first global-route round and 7 min
for the second and the shift-mode stage. The design's figures at the clock tree are run r20's, and the second round
ends positive where run r20's ended at -10.2 ps, so holding the loop cost the rest of the design nothing at global
route.

The detailed route (14 threads) took 1 h 47 min and ended at 0 violations after pass 14, against pass 7 in runs r16
and r20: 40,486 markers after pass 0, 8,098 after pass 1, 6,366, 274, 42, 42, 6, 6, 5, 5, then 3, 3, 1 and 0
(``runs/reports/r25_route_summary.txt``). It has 1,264,778 um of wire and 1,560,170 vias, with a peak of 44.5 GB.

On the ECO's extraction the routed design had +22.1 ps of SS setup, the loop +110.9 ps, and SS hold +17.6 ps, but
FF hold -6.8 ps (TNS -35.5 ps) on paths from u_main's input-queue head register (``u_input_queue.head_entry``)
into the checkpoint store's staging and head registers (scan inputs) and the output queue's first entry
(``runs/reports/r25_final_worst_hold.txt``). The head register's clock arrives at FF at 233 to 240 ps through
``clkbuf_3_1__f_core_clk``; the capture flops' at 305 to 323 ps under ``clkbuf_3_0__f_core_clk``, whose output net
took 66 to 71 ps at FF. The global route had these paths at +15 ps; the route took 22 ps of it, against about 7 ps
in run r20. The ECO's loop step made no swap (the loop already had its reserve), and no swap can add a hold
buffer after the route.

Commit d3e26eb adds a hold step to the clock ECO: for the worst hold endpoint at FF it tries the capture branch's
LVT clock cells below the point where that branch leaves the launch branch, top down, and keeps an SLVT swap only if
the endpoint gains and the block's worst FF hold, SS setup, SS hold and the loop's slack do not fall below where
they were (or their limits), until FF hold reaches 5 ps. A trial of the step on run r25's routed database, with a
units slip that let it run on past the 5 ps, made 23 swaps (``clkbuf_3_0__f_core_clk`` first, +4.6 ps at the worst
endpoint) and ended at FF hold +8.9 ps, SS setup +22.1 ps and SS hold +20.7 ps.

Run r25's ECO was then made again with commit d3e26eb (``make gds`` in the same build folder, which reran only the
ECO, finishing and GDS stages): the hold step swapped 14 clock cells to SLVT, starting with
``clkbuf_3_0__f_core_clk`` (+4.6 ps at ``u_main/u_checkpoint_store.staging_id[0]``), and stopped at FF hold +5.3
ps. The finishing stage read SS setup +22.1 ps, SS hold +20.7 ps, FF hold +5.3 ps, FF setup +328.5 ps, every SRAM
input holding at FF by at least 51.4 ps, 0 router violations and 16,447 um² of cells (49%). The worst setup path
is now the core reset synchronizer's fanout into ``u_main/u_retire_map.g_entry[27]``'s clock gate enable
(``runs/reports/r25_final_worst_setup.txt``). The project's floorplan, Vt and cell checks pass on it: 47 of 47
floorplan items (42.7% of the core at the start, 48.6% routed; fences apart and filled as specified, 444 pins in
order), SLVT 10.8% of 123,884 cells, 9,255 flops.

Sign-off of run r25
-------------------

``make signoff SIGNOFF_RECORD=--record`` in the same clone (pulled to commit 87ffec0, which changes no stage input,
so no stage ran again) ran ``signoff -j 8`` in 34 minutes (``runs/reports/r25_signoff_summary.txt``):

``SIGNOFF FAIL urtica_ren (not signed off): 27 passed; failed: clocks``

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Run r25
   * - slack, func
     - setup +22.1 ps SS, +250.2 ps TT, +320.8 ps FF; hold +20.7 ps SS, +17.1 ps TT, +5.3 ps FF
   * - slack, shift
     - setup +787.3 ps SS; hold as in func
   * - clocks
     - fails: clock-pin slew at TT 71.9 ps against 60 ps at ``u_checker/u_rename_stage.g_entry[2].entry_q[2]``,
       5 of 9,255 pins, in both modes; port registers within 22.6 ps of the mean arrival (limit 62.5 ps)
   * - electrical
     - no data pin over; worst slew 295.8 ps at SS (limit 320 ps), worst load 19.35 fF (limit 23.04 fF)
   * - routing, lvs, drc
     - 0 rule markers, shorts and opens; lvs 0 opens of 125,231 nets; drc deck passes, 0 database wires missing
       from the GDS
   * - ir, power
     - VDD 2.60%, VSS 2.33%; 107.0 mW on the workload at TT
   * - bench, coverage, mutants, gatesim, equiv
     - 15 of 15; lines 99.71%, branches 99.61%; 29 of 30 and 20 of 20; both netlists from four starts; 9,255 of
       9,255 registers proved equal

The five slow clock pins share one gated leaf of the checker's map entry 2; run r17's tree passed the same check.
They stand in ``signoff/pending``. The project's own checks, run by hand with the Makefile's commands while
``signoff`` ran (the gate simulations in folders of their own) and again by ``make signoff`` after it, where all but
the damaged-input cases (still running when this record was written) passed: floorplan 47
of 47, Vt mix, cell count, clock tree (skew 41.7, 71.0 and 85.3 ps at SS; insertion 543.5 ps against 450 ps, open;
SRAM lead 73.5 ps at FF), allocation loop +101.4 ps at SS on the map flops and +169.0 ps on the head buffers
(``loop_slack.py`` on the views' SPEF, which now passes, so its pending row was removed), four-state reset run,
scan shift through the eight chains (1,247, 1,248, 1,248, 1,247, 1,248, 1,248, 1,726 and 43 flops, matching the
stitching list), and the damaged-input cases (18 of 18 caught).

Attempt 1 meets the loop's reserve on the base: +101.4 ps at SS against +7.8 ps on run r17. What is left open for
the base is the clock-pin slew, and a ``make signoff`` that runs its whole ECO in one go.

The final revision on the same flow
-----------------------------------

Run r26 ran ``make drop-grt`` on the patches of commit 75efde0 (with the shared-tag table's registered room flag)
on 3 threads, beside run r25. Its clock-tree and later stages ran the flow scripts of commit b265cfb; the stages
before them started with those of commit 1932699, which differ only in the hold uncertainty, used by no stage
before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - design, SS setup
     - loop, SS setup
     - other figures
   * - placement
     - +29.4 ps
     - +130.4 ps
     - 119,094 cells, 16,016 um² (48%); 115,121 synthesized cells (+6.3% on the base), 9,809 scan flops
   * - clock tree
     - -15.9 ps with the reserve
     - +88.7 ps
     - hold -0.3 ps SS, +7.0 ps FF
   * - global route, before repair
     - -183.4 ps (TNS -50,877.7) with the reserve
     - n/a
     - run r22 before the room flag: -179.7 ps, TNS -130,222.5 ps
   * - global route, first round
     - -48.7 ps (TNS -1,020.2) with the reserve
     - +51.3 ps
     - hold +10.6 ps SS, +12.5 ps FF
   * - global route, second round
     - -24.3 ps (TNS -70.8)
     - +113.9 ps
     - hold +15.0 ps SS, +14.5 ps FF; shift hold +38.0 ps SS, +15.2 ps FF

The final revision's three failing endpoints after the second round are ``u_recovery.checker_ready``,
``u_recovery.decode_ready`` and ``u_recovery.took_checker`` (-24.3 to -22.6 ps), which the base's second round
meets. Their paths were not read, since the base's detailed route needed the machine's memory.
