# Urtica-REN

Urtica-REN is the lockstep-checked register rename unit of an automotive out-of-order core, built for ASAP7 at
800 MHz. It renames one group of up to four micro-ops per cycle onto a merged physical register file (64
architectural registers onto 128 tags per class) and hands the group to dispatch. Two identical renamers
(`u_main` and `u_checker` of `urn_renamer`) run in fenced regions of one flat block, the checker two cycles behind,
and a compare unit checks their outputs every cycle. On a divergence the unit requests a flush and rebuilds both
copies from the retirement maps, picking each entry by parity. Each copy holds its speculative map in flops, two
free lists in `fakeregfile_32x46` macros and 32 branch checkpoints in ten `fakeram_32x46` macros.

![Routed layout, M3 and M4, run r04](doc/images/layout.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review
is in `doc/design_review.rst`, and `runs/` holds the run table and the records of the runs that decided something.

## Status

This is the base revision. It is **not signed off**. The RTL is frozen at commit ba1d076, and the outline
(core 259.2 x 129.6 um, die 263.52 x 133.92 um) is set from that netlist at 43%. Run r04 took the frozen design
through every stage to a GDS, but with the detailed router stopped after its first pass
(`ROUTE_END_ITER=0 ROUTE_THREADS=14 ECO_REPAIR=0 make gds`), because one pass takes about an hour and a clean
route did not fit in the run. That GDS is routed but not clean, and the ECO round was skipped. The whole
`signoff` run on it (`SIGNOFF FAIL`) is recorded in `runs/05_first_signoff.rst`: 21 checks pass, and rtl,
routing, ir, drc, lvs, slack and electrical fail. Every miss stands in `signoff/pending` with its figure, and
the project's own checks all pass on the routed database. The move-elimination revision has not been started.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.25 ns | WNS +11.0 ps placed (ideal clocks), +7.2 ps after the tree, +5.5 ps at global route after repair, -44.4 ps on extracted parasitics of the capped route | r04 |
| hold at FF | no violation | +14.8 ps after the tree, +10.2 ps at global route, +2.6 ps extracted | r04 |
| clock uncertainty | 40 ps setup, 8 ps hold | in both SDC files | |
| port budgets | decode 500, retire 680, resolve 625, dispatch 625, flush/fault 560 ps, register port 4 ns | `signoff`: sdc 21 of 21, constrained 19 of 19, port skew 87 ps | r04 |
| modes | func and shift, full scan, clock gating | 9,525 scan flops in 8 chains, 367 clock gates; shift-mode setup +778.7 ps and hold +2.6 ps, scan shift simulation passes on all 8 chains of the routed netlist | r04 |
| outline | 2:1 at 43% | core 259.2 x 129.6 um, 43.1% at the start (taps included), 47% routed (15,862 um2 with macros) | r04 |
| separation | copies at least 5 um apart | fences 7.99 um apart, every routed cell inside its fence | r04 |
| pins | all on the south edge, in dispatch-spine order | 444 of 444 in order | r04 |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire above M7 | r04 |
| routing | clean | 76,629 router violations after the one pass that ran, 60,853 markers and 9,972 shorts in `signoff` | r04 |
| Vt mix | SLVT at most 28% of cells | 13.8% of 111,847 cells | r04 |
| static IR drop | at most 3% per rail | VDD 3.51%, VSS 4.37% (fails), at `u_checker`'s first checkpoint macro | r04 |
| power | from the workload | 103.4 mW on the workload at TT, 75.5 mW of it in the 24 macros (their views are estimates) | r04 |
| throughput | one group per cycle | `rename_rate_pct` 100 | bench |
| mispredict restore | within 5 cycles | `restore_cycles` 4 | bench |
| divergence recovery | within 38 cycles | `recovery_cycles` 30 | bench |
| cells | plan 48,000, size bar 144,000 | 103,264 synthesized, 111,847 routed | r04 |

Figures marked bench come from the testbench on the frozen RTL (`signoff run --only bench`). The SRAM timing
views are typical-only, so every timing figure that involves a macro is an estimate.

## Building

You need the installed tools: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python
module (`$PYTHON_EXE`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow through placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply at global placement), `signoff --early` and the floorplan, Vt and cell-count checks on the placed design |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make final gds` | scan stitching, clock tree, global routing with repair, detailed routing, the ECO round, fill and the GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | everything above, the whole `signoff` run and the project's own checks |

Each stage saves its database in `build/flow/` and is redone only when the content of its inputs changes.
Detailed routing runs on 12 threads (`ROUTE_THREADS`), every other stage on 8 (`FLOW_THREADS`).
`ROUTE_END_ITER=N` stops the router after N repair passes and `ECO_REPAIR=0` skips the ECO round, for a first
look at a routed database; both are part of the stages' stamps.
`.ci/run` installs what CI needs and runs `make ci`.

The project's own checks cover what `signoff` does not: `scripts/check_floorplan.py` (utilization, fences,
keep-outs, pin side and order, macro orientation, scan, routing layers), `scripts/vt_mix.py`,
`scripts/cell_count.py`, and `scripts/gate_sim.sh` (a four-state Icarus run of the netlist in which no control
output is unknown after reset, and a scan shift through every chain). `scripts/prove_checks_fail.sh` shows each of
them failing on a damaged input.

## Known weaknesses

- The four surviving mutants of the last `signoff` mutant run (an output injection that flips every compared bit
  instead of one, the copy's `in_ready` without its busy term, the resolve drop at T0, and an inverted clock on
  one checkpoint macro) change nothing that the ports show under the interface rules, so the bench cannot see
  them. They are not proved equivalent.
- Eleven of the twelve SRAM clock pins of `u_main` arrive less than 60 ps early at FF (41 to 59 ps), so their
  hold rests on delay cells. Every macro input holds at both corners on the extracted capped route, the closest
  by 7.1 ps at FF (run r04).
- The first routed database is the router's first pass only, with 76,629 violations, and its timing (SS setup
  -44.4 ps) has had no post-route repair. A clean route takes several hours on this machine. M2 carries half the
  global-route demand and most of the violations, so the next run raises the M2 and M3 global-route adjustments.
- The ECO stage (`flow/eco.tcl`) has been run only up to its rerouting, on the global-route database; its
  detailed rerouting has not been run on a real change. `repair_tie_fanout` crashes in the detailed placer on a
  loaded database, so the stage splits tie nets itself, and four new tie cells moved about 220 um in that trial.
- `NUM_CHECKPOINTS` stays at the planned 32. At 24 the design has 896 fewer cells (0.9%), since the checkpoints
  are macro rows (record 02).
- The bench assumes `NUM_CHECKPOINTS` = 32, because a bench may not read or override the parameter.
- The static IR drop is 3.51% on VDD and 4.37% on VSS against 3%, at the macros of the north-east corner, which
  the macro grid feeds from M6 only (record 05).
- `signoff`'s rtl check matches 2,405 register bits of the final netlist to no RTL register, all in arrays
  written through a clock gate per entry, and finds 84 others different. The bench passes on the final netlist
  and the netlist is proved equal to the synthesized one, but the cause has not been found (record 05).
- The bench's retire driver keeps the rule that an op retires six or more cycles after dispatch, and checks
  it, but no run injects a real dispatch fault that an early retire would make permanent.
