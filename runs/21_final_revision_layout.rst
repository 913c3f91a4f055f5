Record 21: the final revision's layout to GDS and its sign-off run
==================================================================

Run r29 is ``make drop-grt FLOW_THREADS=12`` and then ``make drop-signoff SIGNOFF_RECORD=--record`` of commit
70d5739 (flow scripts as in commit 4c00fc9, final-revision patch of commit 211b6f8), stages on 12 threads and the
route on 14, in run r27's build folder, so that the base's database (run r27) stands in ``build/flow`` for the
``[frozen]`` check and ``check_floorplan.py --base``. The final revision's folder ``build/flow/final_revision`` was
empty at the start. The route ran alone on the machine.

Stages to global route
----------------------

The figures equal run r28's, which ran on 6 threads (record 20): placed +30.2 ps, clock tree -11.9 ps with the
reserve and hold +7.8/+5.0 ps, global route before repair -358.0 ps, first round -41.9 ps, second round +4.8 ps
(TNS 0) with hold +15.5 ps at SS and +13.9 ps at FF and the loop at +108.6 ps (four leaf nets
shortened, one of them twice), shift-mode hold +37.4/+15.1 ps. Global routing overflow is 0 on every layer (1,528,372 um of guides). The
floorplan, placement and clock-tree databases are byte for byte run r28's; the global-route databases differ in
bytes and not in these figures.

Route, ECO and GDS
------------------

The router reached 0 violations after pass 16 in 2 h 37 min 47 s (46,869 / 11,975 / 9,756 / 1,633 / 894 / 576 /
359 / 292 / 212 / 205 / 114 / 40 / 21 / 21 / 2 / 2 / 0), with a peak of 46.0 GB of the machine's 47
(``runs/reports/r29_route_summary.txt``): 1,277,845 um of wire and 1,668,251 vias, against run r27's base route of
1 h 47 min after pass 8 and 43.6 GB. The ECO, on its own extraction: setup -26.1 ps at SS at the start, +9.2 ps
after the threshold-voltage swaps and +11.7 ps after the loop's plain repair (57 cells swapped in all); no late
clock branch to swap (u_checker skew 70.0 ps); hold at FF -1.7 ps at the start and +5.1 ps after 7 clock-cell swaps
for hold; hold at SS -5.1 ps at the start and -0.9 ps at the end, which the hold step does not target (it works on
FF only).

Sign-off
--------

``signoff run signoff/urtica_ren_final.toml -j 8 --record`` ended ``SIGNOFF FAIL urtica_ren_final (not signed off):
27 passed; failed: slack, electrical`` (rows in ``runs/signoff.csv``):

- slack: hold at SS in both modes, -0.859 ps on one of 21,412 endpoints, from ``u_checker``'s checkpoint SRAM 8
  (``rd_out[29]``, clock at 208.5 ps, clock-to-output 196.2 ps from the typical-only view) through three cells to
  ``u_checker/u_rename_stage.g_entry[55].entry_q[4]``, clocked at 490.8 ps. Setup and FF hold pass.
- electrical: slew at SS in both modes, four load pins over 320 ps, worst 326.8 ps at ``u_checker/_099530_/A2``,
  all on net ``u_checker/_047491_``: a BUFx2 in SLVT drives ten loads spread over about 90 um, 41.8 fF of which
  36.2 fF is wire. The driver is SLVT already, and the ECO can only swap threshold voltages, so no stage after the
  route can mend it.
- frozen (ports, pins, pin order, outline against run r27), routing, drc, lvs, clocks, ir, power, bench, coverage
  and mutants pass; power 107.99 mW, cell area 15,573 um2.

Both misses stand in ``signoff/pending``. The own checks of ``make drop-signoff`` all passed: floorplan against the
base, Vt mix, cell count, clock tree at SS (skew 74.4 / 55.7 / 74.4 ps, insertion 513.7 ps, open under the base's
row), at FF (least SRAM lead 92.5 ps), loop slack (map flops +100.6 ps, head buffers +153.0 ps, reported only),
the four-state reset run and the scan shift on the routed netlist.

Not done
--------

A change that lets the ECO's hold step also take the SS endpoint (capture clock cells to SLVT, the same swap it makes
for FF) was written but not run to a result before this record, and is not part of the flow. The slew miss needs
margin before the route (the global-route repair) or an ECO that can reroute. The final revision is not signed off.
