Full route attempt, the ECO round on a routed database, and synthesis buffers
==============================================================================

Three things were run on the databases of run r06 (record 07): the detailed router without a pass limit, to see
how a route to zero converges; the ECO round, now split into a shift-mode session and a functional session, on the
capped route; and a trial that takes synthesis's buffers out before placement, aimed at the worst setup path.
None of them changed a committed result of run r06, so its sign-off figures stand. Every run here used the flow
of commit 0eb3b4b except where a change is named.

Detailed routing without a pass limit
-------------------------------------

``make route`` with ``ROUTE_END_ITER`` unset, on run r06's global-route database, 14 threads. A trial on one
thread ran beside it from the first pass on, which took the machine's fifteenth core and some of its memory
bandwidth; the first pass took 58 minutes against 49 alone (record 07), with the same count.

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - Pass
     - Time
     - Violations after it
     - Notes
   * - 0
     - 58 min
     - 54,857
     - same count as record 07 (22,107 M2 end-of-line keep-outs)
   * - 1
     - 92 min
     - 14,682
     - 6,219 M2 end-of-line keep-outs, 1,341 M2 end-of-line spacing, 1,319 M3 spacing, 819 M2 shorts;
       peak memory 43.3 GB of the machine's 47
   * - 2
     - stopped at 60% after 47 min
     - 13,855 at that point
     - the pass was reducing the count by about 1,000 an hour (827 in 47 minutes)

The router's lines after the second pass (``DRT-0199``)::

    [INFO DRT-0199]   Number of violations = 14682.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    273      0    219      0     27      0     23
    EOL                  0   1341      0    205      0    249      0     40      0      4      0
    Metal Spacing       40    310      0   1319      0    286      0     41      0      8      0
    Recheck             12    297      0    204      0     26      0      0      0      0      0
    Short                0    819     17    354      3    317      3     30      0      8      0
    eolKeepOut           0   6219      0    642      0   1130      0    195      0     21      0
    [INFO DRT-0267] cpu time = 18:39:49, elapsed time = 01:32:09, memory = 38642.93 (MB), peak = 43275.87 (MB)

The route was stopped in its third pass, 3 hours 21 minutes after it started, so that the ECO and the trial
below could run before the session's end. Diagnosis: the first pass's markers were spread over the whole die
(record 07 bins them: every 10 um strip of the die holds between 1,800 and 5,600), the second pass took longer
than the first although it starts from the markers, and the third lowered the count by about 6% in its first 60%.
So each repair pass revisits nearly the whole die at 75 to 90 minutes, and a route to zero takes well over a
session at this rate. The closing run cannot be made of a longer route alone: the first pass has to leave far
fewer violations. This is the fourth routing attempt listed in ``signoff/pending`` (r04 stock derating, r05
M2/M3 derating and density, r06 padding, and this uncapped route).

Where the first pass's markers come from
----------------------------------------

``scripts/marker_density.py`` relates the capped route's 37,487 markers (record 07) to the routed database in
5 um bins outside the macros (``runs/reports/r06_marker_density.txt``). The count rises with both densities, and
most steeply with signal pins: bins with 14 or more signal pins per um² (734 of 1,133) hold 28,297 markers,
38.6 a bin, against 23.9 at 12 to 14 pins, 12 at 6 to 10 and 2.1 below 6. By cell density, bins over 70% hold
58.4 a bin and bins at 40 to 60% about 31, so the crowded spots add markers but most of them lie in bins of
ordinary density. With the core frozen, the pins per um² follow the cell count: 114,514 cells in 259.2 x 129.6 um
less the macros. Padding spreads cells without lowering that, which fits record 07's finding that it left the
count unchanged. What lowers it is fewer cells for the same logic (synthesis's buffers, and mapping to larger
cells), or spreading the densest bins where the pins cluster.

A synthesis trial with ORFS's area-mapping script (``ABC_AREA = 1``, the netlist only, no placement) gave 101,101
cells against 102,509 (-1.4%), 362,703 instance pin connections against 372,622 (-2.7%, a one-off count of the netlists)
and 13,143 um² of cell area against 13,468, with SLVT at 15.8% of cells. On its own it does not change the pin
density enough to matter, and its timing has not been measured.

The ECO round, split by mode
----------------------------

Sign-off times the shift mode as well, and run r06 missed hold there by 50.2 ps at SS on the core reset
synchronizer's first flop (``u_core_reset.meta``, data from ``core_rst_n``), a path that the functional mode
does not time for hold. The flow's stages read only the functional constraints, and OpenSTA cannot hold both
modes' port budgets in one session (an input delay with a reference pin can't be replaced). The ECO round is
therefore two sessions now: ``flow/eco_shift.tcl`` reads the routed database with the shift constraints,
extracts, and repairs hold; ``flow/eco.tcl`` reads that database with the functional constraints, extracts,
repairs slew, setup and hold, connects the shift session's cells again so that the global router routes their
nets with its own, legalizes only the new and changed cells, and reroutes every net that touches one. The
detailed router's DRT-1231 (a pin without an access point, on a net that the ECO did not touch) makes the stage
destroy that net's wires too and route again, up to three times.

Both sessions were run on the capped route of run r06 (``FLOW_TRIAL=ecotest``, 2 and 4 threads)::

    eco_shift_start: slow setup WNS 1121.5 TNS 0.0, hold WNS -32.0 TNS -32.0 ps
    eco_shift_start: fast setup WNS 1185.2 TNS 0.0, hold WNS -17.0 TNS -18.6 ps
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco_shift_repaired: slow setup WNS 1121.5 TNS 0.0, hold WNS 13.5 TNS 0.0 ps
    eco_shift_repaired: fast setup WNS 1185.2 TNS 0.0, hold WNS 5.3 TNS 0.0 ps

    eco_start: slow setup WNS -34.2 TNS -224.0, hold WNS -12.7 TNS -92.0 ps
    eco_start: fast setup WNS 379.3 TNS 0.0, hold WNS -2.5 TNS -8.6 ps
    eco: 7 cells added or changed by the shift session
    [INFO RSZ-0038] Inserted 14 buffers in 19 nets.
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 99 hold buffers.
    eco_repaired: slow setup WNS 1.2 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
    eco_repaired: fast setup WNS 339.1 TNS 0.0, hold WNS 5.1 TNS 0.0 ps
    eco: largest legalization moves (um): {24.961 hold8591} {24.94 u_main/hold8566} ...
    eco: 126 cells added or resized
    eco: 257 nets to reroute

The functional session's own extraction reads the same -34.2 ps of setup as sign-off, but the shift session read
-32.0 ps of hold where sign-off read -50.2 ps, so the shift session's hold margin is now 25 ps, and the
functional ``repair_design`` keeps the 20% slew and capacitance margins of global routing (sign-off counted 73
slew pins at SS where this repair found 19). The detailed route of the ECO was stopped about ten minutes
in: on a capped route it has to repair the whole die's 42,000 markers as well, and it already met DRT-1231
twice, on ``u_main/u_output_queue.g_entry[1].entry_q[50]`` and ``u_main_pins.held_data[147]``, neither of which
the ECO changed. The retry on DRT-1231 was then run with a stand-in for the router that fails once with those
two pins in the log (a test script, not committed): the stage read both pins, found their nets
(``u_main/renamed_src_tag[46]`` and ``main_out_data[147]``), destroyed their wires and routed again. It has not
met the real router's failure, and the round's reroute and slack on a clean route are not measured.

Synthesis buffers taken out before placement (trial)
----------------------------------------------------

The worst setup path of runs r04 to r06 runs through BUFx2 and INVx1 stages that each drive ten loads, in
series on a select net (``runs/reports/r06_signoff_worst_setup.txt``). They come from synthesis: the mapping script's buffering step splits
high-fanout nets into stages of about ten loads, with no placement, and no later stage takes them out; the
netlist holds 11,178 buffers. A trial (separate work tree and build folder, the netlist of run r06) called ``remove_buffers`` after
reading the netlist in the floorplan stage, and ran placement on one thread:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Placement (``place.summary``)
     - run r06
     - trial
   * - buffers removed / added by ``repair_design``
     - 0 / 1,851 in 492 nets
     - 11,178 / 9,313 in 1,615 nets
   * - cells
     - 104,738
     - 101,247
   * - cell area, utilization
     - 14,883 um², 44%
     - 15,287 um², 46%
   * - wire length (HPWL after detailed placement)
     - 847,776 um
     - 698,058 um
   * - SLVT cells
     - 14.8%
     - 9.8%
   * - setup after repair (ideal clocks)
     - +32.2 ps
     - +32.0 ps
   * - after the clock tree: SS setup / FF hold, hold buffers
     - -9.3 / +7.3 ps, 4,845
     - -42.4 / 0.0 ps, 3,536

The placer's wire length fell by 18% with 3.3% fewer cells and a third fewer SLVT cells, while the clock-tree
stage ended 33 ps worse on setup, with repair left to global routing. Global routing then did not converge: on
12 threads (after a first attempt on one thread) it was stopped after 71 minutes still in its first global
route, where the stack of the running process showed the maze router (``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::globalRoute``) removing overflow; run r06's whole global-route stage, repair included, took 28
minutes. The stage's log is written in 4 kB blocks and showed nothing after the resource table, so the overflow
figures are not known.

The cause is in the placement: with the buffers out, repair buffers the high-fanout nets again from the cells'
places, with 9,313 buffers, larger on average (+11.5% of area), and they gather at the loads. Binned at 5 um over
the rows outside the macros (a one-off script on both placed databases), the trial has 132 bins above 60% cell
density and 63 above 70%, against 67 and 20 in run r06, and a median of 50% against 45%. The trial is not in the
flow, so the select nets are still buffered by synthesis. Taking the buffers out needs the placement to spread
what repair puts back (for example a second global placement after the first repair), judged at global route.
