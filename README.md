# Urtica-REN

Urtica-REN is the lockstep-checked register rename unit of an automotive out-of-order core, built for ASAP7 at
800 MHz. It renames one group of up to four micro-ops per cycle onto a merged physical register file (64
architectural registers onto 128 tags per class) and hands the group to dispatch. Two identical renamers
(`u_main` and `u_checker` of `urn_renamer`) run in fenced regions of one flat block, the checker two cycles behind,
and a compare unit checks their outputs every cycle. On a divergence the unit requests a flush and rebuilds both
copies from the retirement maps, picking each entry by parity. Each copy holds its speculative map in flops, two
free lists in `fakeregfile_32x46` macros and 32 branch checkpoints in ten `fakeram_32x46` macros.

![Placed layout](doc/images/placement.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review
is in `doc/design_review.rst`, and `runs/` holds the run table and the records of the runs that decided something.

## Status

This is the base revision. It is **not signed off**. The RTL is frozen at commit ba1d076, and the outline
(core 259.2 x 129.6 um, die 263.52 x 133.92 um) is set from that netlist at 43%. The frozen design has been
placed, scan-stitched, given its clock trees and routed globally without overflow (run r03). Detailed routing
was started in run r03 and did not finish. The ECO round, the GDS, power and IR drop, DRC, LVS and the whole
`signoff` run have not been completed, so none of their checks is recorded as passing. The move-elimination revision has not been started. Open items stand in
`signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.25 ns | WNS +20.7 ps after placement (ideal clocks), -1.4 ps after the clock tree, -43.6 ps at global route | r02, r03 |
| hold at FF | no violation | +14.7 ps after the clock tree, -30.0 ps at global route | r03 |
| clock uncertainty | 40 ps setup, 8 ps hold | in both SDC files | |
| port budgets | decode 500, retire 680, resolve 625, dispatch 625, flush/fault 560 ps, register port 4 ns | `signoff --early`: sdc 21 of 21 | r02 |
| modes | func and shift, full scan, clock gating | 9,525 scan flops in 8 chains (shift simulation passes), 367 clock gates | r03 |
| outline | 2:1 at 43% | core 259.2 x 129.6 um, 43.1% at the start (taps included), 43.6% placed | r02 |
| separation | copies at least 5 um apart | fences 7.99 um apart | r02 |
| pins | all on the south edge, in dispatch-spine order | 444 of 444 in order | r02 |
| layers | M1 to M7 signals, M8 and M9 power | no signal setting above M7 | r02 |
| Vt mix | SLVT at most 28% of cells | 14.8% | r02 |
| static IR drop | at most 3% per rail | not measured yet | |
| throughput | one group per cycle | `rename_rate_pct` 100 | bench |
| mispredict restore | within 5 cycles | `restore_cycles` 4 | bench |
| divergence recovery | within 38 cycles | `recovery_cycles` 30 | bench |
| cells | plan 48,000, size bar 144,000 | 103,288 after synthesis | r02 |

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
| `make final gds` | scan stitching, clock tree, routing, fill and the GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | everything above, the whole `signoff` run and the project's own checks |

Each stage saves its database in `build/flow/` and is redone only when the content of its inputs changes.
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
- Eight of the 24 SRAM clock pins arrive less than 60 ps early at FF (40 to 58 ps), so their hold margin rests on
  delay cells (run r03).
- `NUM_CHECKPOINTS` stays at the planned 32. At 24 the design has 896 fewer cells (0.9%), since the checkpoints
  are macro rows (record 02).
- The bench assumes `NUM_CHECKPOINTS` = 32, because a bench may not read or override the parameter.
- The four-state reset run and the scan shift simulation were run on the scan-stitched netlist of run r03, not yet
  on a routed netlist.
