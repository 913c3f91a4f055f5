First whole sign-off run
========================

``signoff run signoff/urtica_ren.toml -j 8 --record`` ran on the first routed database of run ``r04``
(router stopped after one pass, ECO round skipped), in both modes at SS, TT and FF. It took 69 minutes and
ended with::

    SIGNOFF FAIL urtica_ren (not signed off): 21 passed; failed: rtl, routing, ir, drc, lvs, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of ``make signoff`` ran beside it on the same database, started by hand so that both
fitted into the time set for the run. Every miss stands in ``signoff/pending`` with its figure.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure or first failing item
   * - lock, design, size, structure, placement, macros, grid
     - pass
     - structure 7 of 7, placement 4 of 4, macros 11 of 11, grid 7 of 7
   * - bench, coverage, mutants
     - pass
     - 15 of 15 bench items, coverage 3 of 3, mutants with the four survivors the README lists
   * - gatesim
     - pass
     - 22 of 22: every run on the synthesized and the final netlist, from random starts and all ones
   * - equiv, crossings
     - pass
     - equiv 6 of 6 (scan held off), crossings 9 of 9
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     - clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3
   * - power
     - pass
     - 4 of 4, 103.4 mW on the workload (8.9 us) at TT: 75.5 mW in the macros, 17.8 mW combinational, 5.3 mW sequential, 4.8 mW clock, 3.4 mW leakage. The macro figure rests on the fakeram views and the 0.5 mW per macro of the specification, so it is an estimate.
   * - slack
     - fail
     - ``setup/func/SS: -0.0444 ns``, 15 of 20,852 endpoints, 0.3281 ns in all. Hold passes at every corner in
       both modes, and shift-mode setup passes.
   * - electrical
     - fail
     - ``slew/func/SS: 419 pins over; worst u_checker/_62070_/B 0.5525 ns (at most 0.32)``, 23 at TT, 19 at FF,
       the same in shift
   * - ir
     - fail
     - ``drop/VDD: 3.5086 %``, ``drop/VSS: 4.3719 %`` (at most 3), both at ``u_checker``'s checkpoint macro 0
       at (246.3, 124.2)
   * - lvs
     - fail
     - ``shorts: 3776 shorts``, from the router's unfinished repair
   * - drc
     - fail
     - 17 rules that stock blocks keep clean, in the 76 of 378 windows that the deck ran: M4.S.2 494,
       M4.AUX.3 348, M4.S.1 270, M5.S.2 70, and 13 more with 2 to 16 each. 51,728 markers lie in rules that
       stock blocks break too.
   * - rtl
     - fail
     - ``registers: 2489 of 9537 registers' next states differ from the RTL``, ``macros: 140 of 1504 macro
       inputs``
   * - routing
     - fail
     - 4 of 39: opens (0 of 113,192 nets), die edge and layers pass. 60,853 markers, 26,558 of them
       ``rules/Lef58EolKeepOut/M2`` and 7,348 ``rules/Short/M2``, and 9,972 shorts in the wire trace
   * - goals
     - pass
     - ``rename_rate_pct`` 100, ``restore_cycles`` 4, ``recovery_cycles`` 30
   * - record
     - written
     - 16 figures written to ``runs/signoff.csv`` by ``--record``, not compared in the same run

Diagnosis
---------

Setup at TT (+270.7 ps) and FF, hold at every corner (worst +2.6 ps at FF), shift-mode setup (+778.7 ps) and
the clock checks pass. Clock skew is 134 ps and port skew 87 ps at SS.

The slack, slew, LVS and DRC misses come from the capped route. The router stopped after its first pass, and
the ECO round, which splits the tie nets and repairs slew, setup and hold on extracted parasitics, was skipped.
The worst setup path and most of the slew misses are BUFx2 and INVx1 cells in ``u_checker`` driving ten loads
over 40 to 70 um, which global-route repair had already left at up to 500 ps of slew.

The IR drop peaks at the north-east corner, on the checker's first checkpoint macro. Each macro draws 0.5 mW
through M5 straps that reach the core grid only at M6, and the corner is farthest from the M9 supply pins'
centre. A denser macro grid, or M7 straps over the macro rows, is the next change to the power grid.

The ``rtl`` check could not match 2,405 register bits by name. All lie in arrays that are written through a
clock gate per entry (``g_entry[...].entry_q`` in the rename stage and output queue, the checkpoint staging
map, the free lists' tail and bypass rows), and the 84 bits that differ are loaded from them, such as the free
lists' head tags. The bench passes on the final netlist and ``equiv`` proves that netlist equal to the
synthesized one, so a fault of synthesis has not been seen, but the mismatch has not been diagnosed either.

Own checks
----------

The project's checks of ``make signoff`` ran on the same database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - ``scripts/check_floorplan.py`` (final database)
     - 40 of 40 pass: fences 7.99 um apart, every cell in its fence, 43.1% at the start over the die and 44.9%
       over each fence, pins, macros, scan and layers
   * - ``scripts/vt_mix.py``
     - pass, SLVT 13.8% of 111,847 cells
   * - ``scripts/cell_count.py``
     - pass, 111,847 cells, 9,525 flops, 12 macros in each copy
   * - ``scripts/gate_sim.sh reset``
     - pass, no control output unknown after reset (four-state Icarus run of the final netlist)
   * - ``scripts/gate_sim.sh shift``
     - pass, a pattern shifted through all eight chains of the final netlist
   * - ``scripts/prove_checks_fail.sh``
     - 9 of 9 damaged inputs caught

``make signoff`` called ``vt_mix.py`` and ``cell_count.py`` on the database with plain ``python3``, which cannot
read it, so both failed as a check that can't run must. The target now calls them through ``openroad -python``.
