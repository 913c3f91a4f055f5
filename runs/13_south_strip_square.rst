Record 13: the south strip's densest square, and run r13
=========================================================

Run r12's detailed route stopped after pass 10 with 605 markers, 564 of them in one square of the south strip
(record 12), and a route resumed from a pass database does not fit on this machine. So the route has to finish in
one run from the global route, and the square had to be relieved before it.

The square in run r12
---------------------

The router's own marker files of run r12 (``route_drc.rpt`` after passes 5 and 10) and its global-route database
(``grt_shift.odb``), read in scratch sessions:

- after pass 5, 1,214 of the 1,354 markers lay in x 160 to 184 um and y below 14 um; after pass 10, 564 of 605.
  By type after pass 10: 249 M2 end-of-line keep-outs, 178 shorts (most on M2, between unrelated nets), 73 metal
  spacing, 54 end-of-line spacing, 37 cut spacing; by layer 261 on M2, 158 on M4, 122 on M3;
- the rest of the die was clear by pass 5, as in run r11, whose route reached zero after pass 6;
- the strip (y 1.08 to 11.07 um, the whole core's width) is filled to 78 to 84% of its rows between x 120 and
  190 um, 56 to 75% from x 30 to 120 and 190 to 220, and 1 to 9% at its ends, x 0 to 30 and 220 to 260 um. The
  pin stages sit beside their pins, and the top-level logic between the copies with them;
- in the square x 160 to 184 um, y 1.08 to 11 um, 1,286 cells filled 81.1% of the rows, and 981 of the 1,249 gaps
  between neighbours in a row were exactly two sites: the one free site that every legalization keeps on each
  side of a cell (``flow/setup.tcl``) and no more. The rows there were full at that padding;
- in x 160 to 184 um and y 1 to 14 um, 164 cells are long-wire buffers (``wire*``) in chains that run along the
  strip from x 138 to 204 um, 263 are hold buffers, 80 clock-trim and 58 clock buffers; 111 of the flops are
  ``SDFHx1``;
- run r11's global-route database had the same cells in the square within a few percent (601 cells, 89.0 um2, in
  x 163 to 176 um and y 3 to 12 um against run r12's 588 and 90.0 um2), and its route cleared it. Run r12's route
  left 2,328 markers after pass 3 against run r11's 93, but its square was not denser.

The change
----------

``flow/strip_padding.tcl``: the movable cells whose centre lies in x 158 to 186 um and y 1.08 to 15 um (the square
and the checker fence's first rows above it) keep one free site on their left and two on their right, in every
legalization of ``flow/grt_repair.tcl`` and ``flow/grt_shift.tcl``. The clock cells, which those stages hold at
their clock-tree places, are not padded.

Two other forms were tried first, on the same databases:

- padding every cell of the strip. In a scratch session on run r12's ``grt_shift.odb``, 9,663 cells were padded
  and legalization moved 5,540 of them, by 4.5 um on average and up to 33 um, towards the strip's empty ends. In
  the stage itself, the second repair round started at -168.5 ps and ended at -134.9 ps (TNS -4,020.9), on
  ``u_recovery``'s control flops, whose cells had been moved along the strip. Not kept;
- padding the 10 um bins of the strip filled above 75% (x 110 to 190 um): 4,172 cells padded, 3,341 moved, up to
  35 um. Not run as a stage, since it shoves as far as the whole strip does.

Padding only the square moves its cells by a few microns, since the extra width is about 2.3 um per row, shared by
both sides. The second round's start read the same -58.5 ps as run r12's.

The second repair round's changes again lost setup once legalized and routed: its repair reached +15.4 ps on its
own estimate and -46.5 ps (TNS -242.9) after the reroute. Starting the global router's incremental mode before the
repair, so that the router follows every net that the repair changes, gave exactly the same figures, so the loss
does not come from nets that the router missed. It was not traced further. ``flow/grt_repair.tcl`` now runs a
further repair round while setup misses after the reroute; one such round took setup to -20.0 ps.

Run r13 to the detailed route
-----------------------------

``make grt`` from run r11's clock-tree database, as run r12 (flow of commit f6ede42; the first round,
``flow/grt.tcl``, was not run again, since its inputs did not change, so its figures are run r12's). Figures are
``report_corners`` lines on global-route estimates with the calibrated capacitance.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Step
     - SS setup (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - second round, clock cells put back, square padded and legalized
     - -58.5
     - -462.3
     - +10.4
     - +4.7
   * - second round, repaired, legalized and routed again
     - -46.5
     - -242.9
     - +15.4
     - +1.6
   * - further round, repaired, legalized and routed again
     - -20.0
     - -54.5
     - +15.4
     - +1.9
   * - shift mode, before and after its hold repair
     - n/a
     - n/a
     - +7.1, +37.2
     - +3.8, +15.0

The FF hold figure of +1.9 ps is one scan path, ``u_checker_pins.held_data[30]`` SI, which the functional hold
repair left with RSZ-0064; the next endpoint stands at +14.4 ps. The shift stage repairs that path's hold, and
shift hold then reads +15.0 ps at FF. One slew miss remained on the estimate, ``_6208_/Y`` at 323.3 ps against
320 ps.

In the square x 160 to 184 um, the shift stage's database holds 1,134 cells filling 76.3% of the rows (run r12:
1,286 and 81.1%), and 724 of the 1,097 gaps are three sites, 111 two sites (beside the held clock cells), and 262
wider. In the marker window x 164 to 176 um, y 3 to 12 um: 505 cells at 73.5% (run r12: 548 at 77.2%).

Detailed route
--------------

The router's own schedule on the shift stage's database (``flow/route.tcl``, 14 threads), started at 00:47 on the
session's clock, with nothing else running beside it.
Its lines are in ``runs/reports/r13_route_summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Violations after it (run r12)
     - Elapsed
   * - 0, 1, 2
     - 51,198, 14,198, 12,345 (47,299, 12,341, 9,969)
     - 20 min 8 s, 30 min 23 s, 26 min 16 s
   * - 3 to 10
     - 2,754, 1,437, 1,179, 987, 844, 745, 653, 381 (2,328 to 605)
     - 3 to 16 min each
   * - 11 to 14
     - 247, 156, 117, 81
     - 6 to 8 min each
   * - 15, 16 (guides tiles)
     - 76, 76
     - 19 min 21 s, 18 min 42 s, on one thread for most of it
   * - 17, 18
     - 121, 83
     - 5 min 8 s, 10 min 2 s
   * - 20, 21, 22 (guides tiles; the router numbers no pass 19)
     - 47, 48, 45
     - 5 min 27 s, 4 min 59 s, 3 min 23 s

The route was stopped during pass 23 at 04:35, 3 h 48 min after its start, so that the finishing stages and a
sign-off run could still be run and recorded in the session; the database that the router wrote after pass 22
(45 markers) went on as the routed one. Peak memory was 44.3 GB. After pass 20, 40 of its 47 markers lay in the
strip (y below 10 um) and 32 in the 20 um square at x 180 to 200 um, 15 at x 160 to 180 um; 12 were M3 spacing and
9 M2 shorts.

The padding did what it was for: after pass 10 the router had 381 markers against run r12's 605, and the count went
on falling to 45. But the same neighbourhood still holds the last markers: after pass 5, 1,179 markers with 293 in
the 10 um square x 180 to 190 um, y 0 to 10 um, 288 in x 180 to 190, y 10 to 20 um (the checker fence's first rows,
mostly between nets of ``u_checker``), 223 in x 170 to 180 um and 155 in x 160 to 170 um. The cells that left the
padded square stand just east of it, where the checker fence's rows above the strip are also dense. Passes 0 to 2
left more than run r12's, and the route took 3 h 40 min to reach 45 markers where run r11's reached zero in
2 h 35 min. The neighbourhood from x 160 to 200 um, y 0 to 22 um, needs less in it at placement, not a local spread
afterwards.

The ECO, the finishing stage and sign-off on that route
-------------------------------------------------------

``make gds`` on that database (flow of commit f6ede42): the ECO extracted the route and read SS setup -31.5 ps
(TNS -224.7), SS hold +18.7 ps and FF hold +1.9 ps; 33 cells swapped to SLVT, every one with the same outline and
pins, took SS setup to +5.5 ps on the ECO's own extraction (worst ``u_main/u_retire_map.parity_error``). The
finishing stage read +15.9 ps SS setup and +1.7 ps FF hold. The finishing stage's line on router markers read the
route's report file, which the stopped route had not rewritten, so its "605 router violations" is run r12's figure.
122,395 cells, 48% of the core.

``signoff run signoff/urtica_ren.toml -j 8 --record`` on that GDS and database, started at 04:43:
``SIGNOFF FAIL urtica_ren (not signed off): 23 passed; failed: electrical; open: routing, drc, lvs, parasitics``
(``runs/reports/r13_signoff_summary.txt``; figures in ``runs/signoff.csv``):

- slack passes in both modes at every corner: setup +15.9 ps at SS (func), hold +1.7 ps at FF in func and shift,
  +18.4 ps at SS. 90 nets have no or partial parasitics, so these figures hold for this database only;
- electrical fails on 12 pins over the 320 ps slew limit at SS in both modes (worst ``_6106_/A`` 342.9 ps,
  ``_6109_/A`` 339.8 ps). Run r12 had none. The global-route stage already left one pin at the limit on its
  estimate (``_6208_/Y``, 323.3 ps), and the ECO swaps threshold voltages for setup only. Listed in
  ``signoff/pending``;
- routing: 90 open nets and the corner-spacing markers that signoff's check finds on a pass database (13,053 on
  M3, 6,470 on M4, 1,508 on M2, 988 on M5), as on run r12's; lvs: 7 shorts, 90 opens, 6 database wires missing
  from the GDS; drc: 8 rules that stock blocks keep clean, on 76 of 378 windows (23,881 V1 enclosures by M2,
  2,720 M3 and 348 M2 corner spacings); parasitics: the 90 open nets. All four stay open under their rows, now
  naming run r13;
- IR passes (2.59% on the worse rail), power 107.1 mW at TT; rtl, equiv, gatesim, bench, coverage, mutants, sdc,
  clocks, crossings, placement, grid and macros pass.

The project's own checks on the same database (``make views`` first, for the SPEF): ``check_floorplan.py`` passes
(47 items); 10.96% SLVT; 122,395 cells, 9,253 flops; clock skew 52.0 ps in ``u_main``, 51.8 ps in ``u_checker`` and
59.5 ps over the block at SS (pass); insertion 505.3 ps at SS (open); SRAM clock lead 61.7 ps at FF, which passes
finding B4, so ``clock_tree.py`` failed on its now empty pending row, which is removed; the reset run fails from
unknown flops and passes from every flop at 0 and at 1, as in record 12; scan shift passes through all eight
chains; ``prove_checks_fail.sh`` catches all 15 planted faults.

A clean clone of commit f6ede42 passed ``.ci/run`` with an empty HOME in 8 min 46 s, beside the finishing stage.

What next
---------

The last markers, the open nets and the slew pins lie in the same neighbourhood, x 160 to 200 um and y 0 to 22 um,
in the strip and the checker fence's first rows. A local spread after placement moved the problem a few microns
east. The next run has to put less there at placement: a lower global-placement density in the strip and in the
checker fence's first rows over that span, or the top level's long-wire chains kept out of the strip's middle, judged
at the router's passes 0 to 3 against runs r11 to r13. That reruns the flow from global placement (about 45
minutes to the global route, record 11) before a route of 2.5 to 4 hours, so it has to start at a session's start.
