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

![Routed base layout of run r06: main copy blue, checker green, top level orange, macros purple, pins red; darker means denser](doc/images/layout.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the reviews
are in `doc/design_review.rst`, and the integrator's guide is `doc/integration.rst`. `runs/` holds the run table
and the records of the runs that decided something.

## Status

Neither revision is signed off.

The base revision's RTL is frozen at commit ba1d076 with one later change, `NUM_CHECKPOINTS` = 24 (commit 18266de,
from the review of the first full pass). The outline is the die 263.52 x 131.76 um (2:1) around the core
259.2 x 129.6 um. Run r06 (flow of commit 0eb3b4b) took it through every stage to a GDS with the detailed router
stopped after its first pass, and the whole `signoff` run on that database is SIGNOFF FAIL; the misses are
routing, lvs, drc, slack and electrical, each in `signoff/pending` with its figure (`runs/07_third_layout_run.rst`).
The rtl, parasitics, power and IR checks pass, and the clock tree meets its skew targets and the SRAM lead.

Routing is what stands between the base and sign-off. Its first pass takes about 50 minutes on 14 threads and its
second about 80, and earlier routes were stopped there (`runs/08_full_route_and_eco.rst`). Record 09
(`runs/09_pin_access_cells.rst`) finds why: the router's passes 0 to 2 reroute every region that holds a marker,
and two thirds of the first pass's markers on M1 and M2 sit on a few AND-OR and OR-AND cells whose inputs are
single M1 fingers on neighbouring tracks (AO221x1 carries 1.43 markers an instance, most cells under 0.1), while
spreading the same cells to two thirds of their density did not lower the count. The flow now bars those cells
(`flow/dont_use.txt`) and maps with the area script, which keeps the starting utilization at 42.8%. Run r08 (the
barred cells with the delay script) cut the first pass's violations from 54,857 to 33,696 and its M2 end-of-line
keep-outs from 22,107 to 7,995; its route had not finished when this was written, and the flow as committed
(run r09) has been run through placement only. The router now writes its database after each pass, and a route
can continue from one in a later session (`ROUTE_RESUME`, not yet run). The ECO round, now a shift-mode and a
functional session, repaired setup and hold in both modes on run r06's capped route before its reroute (record
08).

The final revision's RTL, bench and sign-off configuration exist, its bench, coverage and mutants pass in
`signoff` on the patched RTL, and it synthesized and placed in the base's floorplan with the flow before the cell
list of record 09; with that list and the area script it has not been synthesized. Its routing, views and
sign-off have not been run, since its layout starts from the base's closing database.

## Targets and results

Figures are from run r06 of the base (flow of commit 0eb3b4b, RTL of commit 18266de; `signoff run -j 8 --record`
on the capped route, extracted parasitics, unless marked) and from `signoff run --only bench` (coverage,
mutants) on the RTL of each revision. The SRAM timing views are typical-only, so
every timing figure that involves a macro is an estimate.

| target | specification | base revision | final revision |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.25 ns | -34.2 ps on 10 endpoints, TNS -224 ps (r06, ECO round skipped); +9.4 ps at global route after repair | not run |
| hold at FF | no violation | -4.5 ps at FF, -13.7 ps at SS on retire-input endpoints; -50.2 ps at SS in shift mode on the core reset synchronizer's first flop (r06, ECO round skipped) | not run |
| clock tree | copy skew 100 ps, block skew 120 ps, insertion 450 ps at SS; SRAM clocks 60 ps early at FF | skew 80.1 ps in `u_main`, 68.7 ps in `u_checker`, 94.7 ps over the block (pass); insertion 517.6 ps (misses); SRAM lead at least 66.8 ps at FF (pass) (r06, `scripts/clock_tree.py` with the views' SPEF) | not run |
| port budgets | decode 500, retire 680, resolve 625, dispatch 625, flush/fault 560 ps, register port 4 ns | `signoff` sdc 21 of 21, constrained 19 of 19, clocks 16 of 16 (r06) | not run |
| modes | func and shift, full scan, clock gating | 9,253 scan flops in 8 chains, 351 clock gates; scan shift through all 8 chains and the four-state reset run pass on the routed netlist (r06) | 9,805 flops (synthesis) |
| outline | 2:1 die at 43% | die 263.52 x 131.76 um, core 259.2 x 129.6 um; 42.7% at the start, 47.4% routed (r06, `check_floorplan.py`); 42.8% at the start with the committed flow (r09) | same die, core, pins and macro places as the base; 45.7% at the start of placement |
| separation | copies at least 5 um apart | fences 7.99 um apart, every cell inside its fence (r06, 41 of 41 floorplan checks) | not run |
| pins | all on the south edge, in dispatch-spine order | 444 of 444 in order (r06) | same ports (RTL) |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire above M7 (r06) | not run |
| routing | clean | 42,845 markers and 5,079 shorts; lvs 2,367 shorts; drc 18 rules, 1,243 violations (r06, router stopped after its first pass with 54,857 violations) | not run |
| Vt mix | SLVT at most 28% of cells | 13.52% of 114,514 cells (r06) | not run |
| static IR drop | at most 3% per rail | VDD 2.59%, VSS 2.32% (r06, `signoff` ir) | not run |
| power | from the workload | 106.4 mW on the workload at TT, 75.5 mW of it in the 24 macros, whose views are estimates (r06) | not run |
| throughput | one group per cycle | `rename_rate_pct` 100 | `rename_rate_pct` 100, `eliminated_moves` 2,355 |
| verification | bench, coverage at least 90%, mutants at least 85% | 15 of 15 bench items; lines and branches pass; 29 of 30 mutants (r06 `signoff`) | 16 of 16 bench items; lines 99.76%, branches 99.02%; 29 of 30 mutants, 20 of 20 control mutants |
| mispredict restore | within 5 cycles | `restore_cycles` 4 | `restore_cycles` 4 |
| divergence recovery | within 38 cycles | `recovery_cycles` 30 | `recovery_cycles` 30 |
| cells | 48,000 planned (52,000 final); `signoff` size bar 144,000 (1.5 times the limits' 96,000) | 102,509 synthesized, 114,514 routed, 1,773 of them clock-trim buffers (r06); 108,446 synthesized with the barred cells and the area script (r09, CI) | 110,443 synthesized (+7.7%) |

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
| `make final gds` | scan stitching, clock tree, global routing with repair, detailed routing, the ECO round (hold repair in shift mode, then slew, setup and hold repair in the functional mode and the reroute of both), fill and the GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF and SDC |
| `make picture` | the layout picture above, from the final database |
| `make signoff` | everything above, the whole `signoff` run and the project's own checks |
| `make drop-src` | the final revision's patched RTL and bench in `build/drop/src` |
| `make drop-synth`, `drop-place`, `drop-final`, `drop-gds`, `drop-views` | the base's flow on the final revision, in `build/flow/final_revision` |
| `make drop-signoff` | the final revision's `signoff` run (`signoff/urtica_ren_final.toml`, frozen to the base's ports, pins, pin order and outline) and its floorplan check against the base |

Each stage saves its database in `build/flow/` and is redone only when the content of its inputs changes.
Detailed routing runs on 14 threads (`ROUTE_THREADS`), every other stage on 12 (`FLOW_THREADS`); both counts are
pinned, because a run repeats exactly only at the same count. `ROUTE_END_ITER=N` stops the router after N
repair passes and `ECO_REPAIR=0` skips the ECO round, for a first look at a routed database; both are part of the
stages' stamps. The router writes its database after each pass that leaves violations
(`build/flow/route_passes/drt_iterN.odb`), and `make route ROUTE_RESUME=N` starts the router again from the
database of pass N, for a route longer than a session; its pass count starts again at 0, and its first three
passes run in the router's incremental mode. A resumed route has not been run yet. `.ci/run` installs what CI needs and runs `make ci`.

The project's own checks cover what `signoff` does not: `scripts/check_floorplan.py` (utilization, fences,
keep-outs, pin side and order, macro orientation, the 2:1 die, scan, routing layers, and with `--base` the
macro places, die, core and pins of a base database), `scripts/clock_tree.py` (insertion and skew per copy, top
level and block, SRAM clock lead), `scripts/vt_mix.py`, `scripts/cell_count.py`, and `scripts/gate_sim.sh` (a
four-state Icarus run of the netlist in which no control output is unknown after reset, and a scan shift through
every chain). `scripts/prove_checks_fail.sh` shows each of them failing on a damaged input.
`scripts/layout_picture.py` draws the layout picture, `scripts/route_markers.py` bins the router's markers by
type, layer and place for the run records, `scripts/marker_density.py` relates them to cell and signal-pin
density, and `scripts/marker_cells.py` to the cells under them. `scripts/crop_window.tcl` and
`scripts/route_window.tcl` cut a window out of a global-route database and route it alone, for quick router
trials. `flow/dont_use.txt` lists, with reasons, the cells that synthesis and repair may not use.

## Known weaknesses

- Routing is the base's largest open item. No route of the base has reached zero violations. Run r06's first
  two passes took 51 and 79 minutes on 14 threads and left 54,857 and 14,682 violations; run r08, with the cells
  that carried most markers barred, left 33,696 after its first pass (record 09), and its later passes have not
  been measured. The remaining first-pass markers sit mostly on M2 to M4 (end-of-line keep-outs, spacing and
  rechecks); in a window of run r08 AO21x1 carries half of those over cells (0.19 an instance), but barring it
  too starts placement at 44.7% of the core, over the specification's 43%; the scan flops carry 0.21 markers an
  instance and cannot be barred. A route longer than a session
  has to continue from its last pass database in the next (`ROUTE_RESUME`), which has not been run, so a clean
  checkout's `make signoff` does not yet fit in one session.
- Barring the cells costs cell count: the committed flow's netlist has 108,446 cells against 102,509, and its
  area script has not been timed past placement (+28.9 ps there, run r09). With the delay script the same list
  starts placement at 45.4% of the core, over the specification's 43%.
- The ECO round has not finished a reroute yet. On the capped route its detailed route met DRT-1231 (a pin without
  an access point) on two flops that it had not changed; the stage now destroys such a net's wires and routes
  again, up to three times, which has run only against a stand-in for the router (record 08).
- The clock tree misses the specification's insertion target: 517.6 ps at SS on the capped route against 450 ps,
  because the trim delays every early gate group to the latest one. The stock tree reached about 454 ps but missed
  both skew targets and finding B4.
- The surviving mutant of the last `signoff` mutant run (the copy's `in_ready` without its busy term) cannot be
  seen at the ports: `busy` is high only while the recovery sequencer is active, and the sequencer's own term
  already holds `decode_ready` low then. It is not proved equivalent.
- The final revision's bench forces its D4 fault with injection target 0 on the checker's move flag, because no
  pin or target reaches the main copy's dispatch output. Its D2 case catches eliminated bits left out of the
  compare, but not a compare that keeps the injected flip and drops the real exclusive-or of those bits.
- The macros' power comes from the fakeram views, so every power and drop figure is an estimate.
- The bench's retire driver keeps the rule that an op retires six or more cycles after dispatch, and checks it.
