# Urtica-REN

Urtica-REN is the lockstep-checked register rename unit of an automotive out-of-order core, built for ASAP7 at
800 MHz. It renames one group of up to four micro-ops per cycle onto a merged physical register file (64
architectural registers onto 128 tags per class) and hands the group to dispatch. Two identical renamers
(`u_main` and `u_checker` of `urn_renamer`) run in fenced regions of one flat block, the checker two cycles behind,
and a compare unit checks their outputs every cycle. On a divergence the unit requests a flush and rebuilds both
copies from the retirement maps, picking each entry by parity. Each copy holds its speculative map in flops, two
free lists in `fakeregfile_32x46` macros and 24 branch checkpoints in ten `fakeram_32x46` macros.

There are two revisions. The base revision is built from `rtl/`. The final revision adds integer move
elimination, as the patches in `eco/` applied to a copy of the base RTL and bench, and keeps the base's outline,
pins and macro places.

![Base layout of run r14 (route clean by the router's count after pass 7; `make picture`): main copy blue, checker green, top level orange, macros purple, pins red](doc/images/layout.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the reviews
are in `doc/design_review.rst`, and the integrator's guide is `doc/integration.rst`. `runs/` holds the run table
and the records of the runs that decided something.

## Status

Neither revision is signed off.

The base revision's RTL is frozen at commit ba1d076 with two later changes: `NUM_CHECKPOINTS` = 24 (commit 18266de,
from the review of the first full pass), and a reset gate that synthesis keeps apart for each retirement map
entry's parity bit (commit 95614b1), so that the four-state reset run resolves (record 15). The outline is the die 263.52 x 131.76 um (2:1) around the core
259.2 x 129.6 um. Run r11 (flow of commit 6932353) routed the base to zero violations, but missed setup, hold and
slew on it, and its post-route ECO could not reroute within the machine's memory (`runs/11_first_full_route.rst`).
Run r12 (flow of commit 243182a) repairs before the detailed route instead, on global-route estimates calibrated
against run r11's extraction, repairs shift-mode hold there too, and keeps the post-route ECO to threshold-voltage
swaps, which need no new wires (`runs/12_repair_before_route.rst`). Run r12's route was stopped after the router's
pass 10 with 605 markers, 564 of them in one 20 um square of the south strip. Run r13 (flow of commit f6ede42)
gave the cells in that square a third free site (since removed) and ran a further repair round at
global route (`runs/13_south_strip_square.rst`). Its router reached 381 markers after pass 10 and 45 after pass 22,
and was stopped during pass 23, 3 h 48 min after its start, to leave time for sign-off in the session; the
neighbourhood from x 160 to 200 um, y 0 to 22 um, still holds the last markers. Its `signoff` run, on the
database after pass 22, passes slack in both modes at every corner (setup +15.9 ps at SS, hold +1.7 ps at FF in both modes),
IR, power, rtl, equiv and gatesim; routing, lvs, drc and parasitics fail on the unfinished route (90 nets are
still open, so the timing figures hold for that database only), and electrical fails on 12 slew pins at SS
(worst 342.9 ps against 320 ps). Of the project's own checks, the four-state reset run fails from unknown flops
through a reset that a four-state simulator cannot resolve (it passes from every flop at 0 and at 1), and the
clock tree misses its insertion target (505.3 ps against 450 ps); the SRAM clock lead at FF (finding B4) passes on
run r13 at 61.7 ps.

Run r14 (flow of commit 167bd29, `runs/14_strip_density.rst`) holds the south strip's middle below the placer's
density target during global placement, repairs setup at global route by threshold-voltage swaps only and drops
the padding. Its detailed route ended with the router at 0 violations after pass 7, in 1 h 36 min, and `signoff`
on it passes slack in both modes at every corner (setup +18.4 ps at SS, hold +4.7 ps at FF), parasitics, IR and
power. It is still SIGNOFF FAIL: `signoff`'s routing, drc and lvs checks find corner-spacing and minimum-area
markers and 10 wires missing from the GDS on that database (first suspect: the router's per-pass snapshot switch,
see the record), and 7 pins miss the slew limit at SS (worst 344.4 ps). Where the table below gives run r13's
figures, run r14's are in its record.

Run r15 (`runs/15_clean_checkout_run.rst`) ran `make signoff` from an empty build folder on the flow of commit
7ddeaad, with the parity reset gates and with the router's per-pass snapshot switch off (it is now
`ROUTE_SNAPSHOTS=1`). The four-state reset run passes on the synthesized netlist (108,508 cells). The global route
ended at -1.7 ps SS setup (TNS -3.0 ps) and +14.8 ps FF hold on estimates, with no overflow, but the detailed route
left 1,846 markers after pass 7, 98% of them in one 20 um square of the south strip (x 80 to 100 um) where the
compare unit's logic cone landed, and it was stopped during pass 8 with no sign-off run. The snapshot switch's part
in run r14's markers is therefore still untested. Global placement now also holds the whole strip and the cone's
span below the target density (commit 77a4cdb), which flattens the strip at placement; its route is the next run.

Routing was what stood between the base and sign-off. Its first pass takes about 50 minutes on 14 threads and its
second about 80, and earlier routes were stopped there (`runs/08_full_route_and_eco.rst`). Record 09
(`runs/09_pin_access_cells.rst`) finds why: the router's passes 0 to 2 reroute every region that holds a marker,
and two thirds of the first pass's markers on M1 and M2 sit on a few AND-OR and OR-AND cells whose inputs are
single M1 fingers on neighbouring tracks (AO221x1 carries 1.43 markers an instance, most cells under 0.1), while
spreading the same cells to two thirds of their density did not lower the count. The flow now bars those cells
(`flow/dont_use.txt`) and maps with the area script, which keeps the starting utilization at 42.8%. Run r08 (the
barred cells with the delay script) cut the first pass's violations from 54,857 to 33,696 and its M2 end-of-line
keep-outs from 22,107 to 7,995. The committed flow's first run (r09) then overflowed in global routing over the
checkpoint macro rows, where M6 is the only horizontal layer, and the router's repair iterations left -715.8 ps
of setup before repair (`runs/10_macro_row_congestion.rst`). Global placement is now routability-driven and the
global router derates M5 to M7 by 0.10: run r10's first global route after the clock tree overflows by 2,148
against 10,382, and the stage ends at +16.5 ps SS setup and +2.9 ps FF hold. Run r11, the same flow from an
empty build folder, routed the base to zero violations for the first time: seven passes in 2 h 35 min on 14
threads (35,850, 5,890, 4,543, 93, 19, 19, 0), 3 h 22 min from an empty build folder to the clean route
(`runs/11_first_full_route.rst`). The ECO round on that route did not finish: its repairs brought SS setup from
-23.7 to +2.3 ps and FF hold from -11.2 to +5.5 ps on extracted parasitics, but the router's incremental reroute
of the 2,540 changed nets grows by about 1.7 GB for each 1% of the die and was killed at 49 GB twice. Record 12
finds where run r11's misses came from: the scan enable tree, which the functional mode holds constant and the
global-route repair therefore never saw, held 2,810 of the 2,935 slew misses; the global-route estimate put too
little capacitance on long nets (extracted 1.07 to 1.13 times the estimate over 3 fF); and the first repair
round's legalization shoved 448 clock cells in the south strip. With those fixed, run r12's route meets setup,
hold and slew, but leaves the south strip's densest square unrouted after ten passes. Record 13 pads that square,
which brings the router to 45 markers after 22 passes (run r13), but the same neighbourhood holds the last of them,
so it needs less in it at placement.
With `ROUTE_SNAPSHOTS=1` the router writes its database after each pass, and a route resumed from one
(`ROUTE_RESUME`) steps the router: one incremental pass, then its repair passes, which saved two passes that repair nothing in a
window trial.

The final revision's RTL, bench and sign-off configuration exist, its bench, coverage and mutants pass in
`signoff` on the patched RTL. With the cell list and the area script (flow of commit 2114c5e, before the placement
change of record 10) it starts placement at 45.5% of the core against the specification's 46%, and 47.4% and 47.5%
of the fences; placed, 119,710 cells and +26.9 ps (record 10). Its routing, views and sign-off have not been run,
since its layout starts from the base's closing database.

## Targets and results

Figures are from run r13 of the base (flow of commit f6ede42, RTL of commit 18266de; `signoff run -j 8 --record`
on the router's database after pass 22 of a route stopped during pass 23, extracted parasitics, unless marked) and from `signoff run --only
bench` (coverage, mutants) on the RTL of each revision. The SRAM timing views are typical-only, so every timing
figure that involves a macro is an estimate.

| target | specification | base revision | final revision |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.25 ns | +15.9 ps (r13, route stopped during pass 23, 90 nets open; 33 cells swapped to SLVT by the ECO); +10.3 ps on run r12's route stopped after pass 10; -37.5 ps on run r11's clean route without an ECO | not run |
| hold at FF | no violation | +1.7 ps at FF in func and in shift, +18.4 ps at SS (r13, same route) | not run |
| slew, capacitance, fanout | no miss at any corner | 12 pins over the 320 ps slew limit at SS in both modes, worst 342.9 ps (r13, open); none on run r12's route | not run |
| clock tree | copy skew 100 ps, block skew 120 ps, insertion 450 ps at SS; SRAM clocks 60 ps early at FF | skew 52.0 ps in `u_main`, 51.8 ps in `u_checker`, 59.5 ps over the block (pass); insertion 505.3 ps (misses); SRAM lead at least 61.7 ps at FF (pass; 59.5 ps on run r12) (r13, `scripts/clock_tree.py` with the views' SPEF) | not run |
| port budgets | decode 500, retire 680, resolve 625, dispatch 625, flush/fault 560 ps, register port 4 ns | `signoff` sdc, constrained and clocks pass (r13) | not run |
| modes | func and shift, full scan, clock gating | 9,253 scan flops in 8 chains, 351 clock gates; scan shift through all 8 chains passes on the routed netlist (r13); the four-state reset run passes on the synthesized netlist of commit 95614b1, from unknown flops and from every flop at 0 and at 1 (record 15; it failed from unknown flops on every earlier netlist) | 9,805 flops (synthesis) |
| outline | 2:1 die at 43% | die 263.52 x 131.76 um, core 259.2 x 129.6 um; 42.8% at the start, 48% routed (r13, `check_floorplan.py`, finishing stage) | same die, core, pins and macro places as the base; 45.5% at the start with the cell list and area script (record 10) |
| separation | copies at least 5 um apart | fences 7.99 um apart, every cell inside its fence (r13, `check_floorplan.py` passes) | not run |
| pins | all on the south edge, in dispatch-spine order | 444 of 444 in order (r13) | same ports (RTL) |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire above M7 (r06; r11's layer settings pass `check_floorplan.py`) | not run |
| routing | clean | run r11: router 0 violations after 7 passes in 2 h 35 min, `signoff` routing, lvs and drc pass on 76 of 378 windows. Run r12: stopped after pass 10 with 605 markers, 564 in one 20 um square of the south strip. Run r13: 381 markers after pass 10, 45 after pass 22, stopped during pass 23 (3 h 48 min), the last in the strip between x 160 and 200 um; routing, lvs, drc and parasitics fail (open) | not run |
| Vt mix | SLVT at most 28% of cells | 10.96% of 122,395 cells (r13) | not run |
| static IR drop | at most 3% per rail | 2.59% on the worse rail (r13, `signoff` ir); VDD 2.59%, VSS 2.32% (r12 and r11) | not run |
| power | from the workload | 107.1 mW on the workload at TT (r13; r12 106.9 mW, r11 106.4 mW; r06: 75.5 mW of it in the 24 macros, whose views are estimates) | not run |
| throughput | one group per cycle | `rename_rate_pct` 100 | `rename_rate_pct` 100, `eliminated_moves` 2,355 |
| verification | bench, coverage at least 90%, mutants at least 85% | 15 of 15 bench items; lines and branches pass; mutants pass with one survivor, 29 of 30 (`signoff run --only bench,mutants` on commit 7ddeaad, record 15) | 16 of 16 bench items; lines 99.76%, branches 99.02%; 29 of 30 mutants, 20 of 20 control mutants |
| mispredict restore | within 5 cycles | `restore_cycles` 4 | `restore_cycles` 4 |
| divergence recovery | within 38 cycles | `recovery_cycles` 30 | `recovery_cycles` 30 |
| cells | 48,000 planned (52,000 final); `signoff` size bar 144,000 (1.5 times the limits' 96,000) | 102,509 synthesized, 114,514 routed, 1,773 of them clock-trim buffers (r06); 108,446 synthesized with the barred cells and the area script, 120,897 routed (r11), 122,304 routed (r12), 122,395 (r13) | 110,443 synthesized (+7.7%) before the cell list; placed with it, 119,710 (record 10) |

The planned 48,000 cells were the plan's first estimate; the synthesized design has about twice the cells at the
same flop count, because ASAP7 has no wide multiplexer cell (specification, section Outline). `signoff`'s size
check passes on it (r05).

## Hand-off

`make views` writes the base's views into `build/flow/views/`: the LEF abstract, the netlist, the functional SDC
and a copy of the shift SDC, and Liberty and SPEF at SS, TT and FF, each corner in a session of its own. The pin
order is the committed file `flow/pin_order.txt`. No view is committed. The final revision's views come from
`make drop-views` once its layout has been run. `doc/integration.rst` describes the views, pins, clocks,
constraints, power hook-up, resets, scan and the final revision's retire rule.

## Building

You need the installed tools: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, `patch` and KLayout's
Python module (`$PYTHON_EXE`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the base and the bench of the final revision by `signoff`, the flow through scan stitching (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply at global placement), `signoff --early` on the stitched database, and the floorplan, Vt and cell-count checks |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make final gds` | scan stitching, clock tree, global routing with two repair rounds and hold repair in shift mode, detailed routing, the ECO (setup repair by threshold-voltage swaps only, which needs no rerouting), fill and the GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF and SDC |
| `make picture` | the layout picture above, from the final database |
| `make signoff` | everything above, the whole `signoff` run and the project's own checks; `SIGNOFF_RECORD=--record` writes the run into `runs/signoff.csv` |
| `make drop-src` | the final revision's patched RTL and bench in `build/drop/src` |
| `make drop-synth`, `drop-place`, `drop-final`, `drop-gds`, `drop-views` | the base's flow on the final revision, in `build/flow/final_revision` |
| `make drop-signoff` | the final revision's `signoff` run (`signoff/urtica_ren_final.toml`, frozen to the base's ports, pins, pin order and outline) and its floorplan check against the base |

Each stage saves its database in `build/flow/` and is redone only when the content of its inputs changes.
Detailed routing runs on 14 threads (`ROUTE_THREADS`; it peaks at 44.6 GB of the machine's 47) and every other
stage on 12 (`FLOW_THREADS`); the counts are pinned, because a run repeats exactly only at the same count.
`ROUTE_END_ITER=N` stops the router after N repair passes and `ECO_REPAIR=0` skips the ECO, for a first look at a
routed database; both are part of the stages' stamps. With `ROUTE_SNAPSHOTS=1` (off by default, and part of the
route's stamp: record 14 suspects that switch of the run r14 markers that the router did not count) the router writes
its database after each pass that leaves violations (`build/flow/route_passes/drt_iterN.odb`), and `make route ROUTE_RESUME=N` goes on from the database of pass N,
for a route longer than a session: it steps the router through one incremental pass over the die, which reads the
violations, and then the router's own repair passes from pass N+1 (pass 3 at the earliest) up to pass 40. A
stepped route writes no pass database, so it has to end in the session that starts it. On this block the resumed
route's incremental pass grows past the machine's memory (35 GB at 20% of the die in record 12), so a route has to
run in one go from the global route. `.ci/run` installs what CI needs and runs `make ci`.

The project's own checks cover what `signoff` does not: `scripts/check_floorplan.py` (utilization, fences,
keep-outs, pin side and order, macro orientation, the 2:1 die, scan, routing layers, and with `--base` the
macro places, die, core and pins of a base database), `scripts/clock_tree.py` (insertion and skew per copy, top
level and block, SRAM clock lead), `scripts/vt_mix.py`, `scripts/cell_count.py`, and `scripts/gate_sim.sh` (a
four-state Icarus run of the netlist in which no control output is unknown after reset, repeated from every flop
at 0 and at 1 with the control outputs compared, and a scan shift through every chain). `scripts/prove_checks_fail.sh` shows each of them failing on a damaged input.
`scripts/layout_picture.py` draws the layout picture, `scripts/route_markers.py` bins the router's markers by
type, layer and place for the run records, `scripts/marker_density.py` relates them to cell and signal-pin
density, and `scripts/marker_cells.py` to the cells under them. `scripts/crop_window.tcl` and
`scripts/route_window.tcl` cut a window out of a global-route database and route it alone, for quick router
trials. `flow/dont_use.txt` lists, with reasons, the cells that synthesis and repair may not use.

## Known weaknesses

- Whether the route ends clean depends on where the south strip's densest logic lands. Run r14 routed clean after
  pass 7, and run r15, whose netlist differs by 62 cells inside the fences, left 1,846 markers after pass 7 in the
  square where the compare unit's cone sat at 75% of the rows (record 15). Runs r12 and r13 left theirs further
  east in the same strip. Global placement now holds the whole strip to 80% of its target density and the cone's
  span to 60% (commit 77a4cdb), which leaves no peak in the strip at global placement, but no route of that
  placement has run yet.
- Each repair round at global route loses setup once its changes are legalized and routed: +15.4 ps on the
  repair's own estimate became -46.5 ps in run r13's second round, and a further round brought it to -20.0 ps
  (record 13). The cause was not found; the global router's incremental mode started before the repair changed
  nothing.
- A post-route ECO can only swap threshold voltages. An ECO that adds or resizes cells needs the router's
  incremental mode, which grows past the machine's 47 GB on this block (record 11), so slew, hold and the shift mode
  are repaired before the detailed route, on global-route estimates calibrated against run r11's extraction
  (record 12). A leaf of the clock tree that the detailed route makes longer than its estimate can still cost a
  hold path some 20 ps, which no margin at global route covers without buffering most of the block's scan inputs.
- `ECO_REPAIR` is part of the ECO stage's stamp, so after `ECO_REPAIR=0` it has to be given to every later `make`
  of the same build (`make views` without it runs the ECO).
- Barring the cells costs cell count: the committed flow's netlist has 108,446 cells against 102,509. With the
  delay script the same list starts placement at 45.4% of the core, over the specification's 43%, so the flow
  maps with the area script.
- The first repair round at global route (`flow/grt.tcl`) legalizes with the clock tree's cells free, and shoved
  448 of them in run r12; the second round (`flow/grt_repair.tcl`) puts them back at their clock-tree places and
  holds them, as the shift-mode round does.
- Repair buffers on nets between a copy and the top level join the fence of their other cells, so the fence rule
  can move them away from where repair placed them (up to 89 um in run r11's ECO, record 11).
- The clock tree misses the specification's insertion target: 517.6 ps at SS on the capped route against 450 ps,
  because the trim delays every early gate group to the latest one. The stock tree reached about 454 ps but missed
  both skew targets and finding B4.
- The surviving mutant of the `signoff` mutant run (the copy's `in_ready` without its busy term) cannot be
  seen at the ports: `busy` is high only while the recovery sequencer is active, and the sequencer's own term
  already holds `decode_ready` low then. It is not proved equivalent.
- The final revision's bench forces its D4 fault with injection target 0 on the checker's move flag, because no
  pin or target reaches the main copy's dispatch output. Its D2 case catches eliminated bits left out of the
  compare, but not a compare that keeps the injected flip and drops the real exclusive-or of those bits.
- The macros' power comes from the fakeram views, so every power and drop figure is an estimate.
- The bench's retire driver keeps the rule that an op retires six or more cycles after dispatch, and checks it.
