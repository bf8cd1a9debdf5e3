# Dasyure-CEM

Dasyure-CEM is an eight-lane backplane channel emulator with crosstalk injection, built in ASAP7
for a core clock of 1.0625 GHz (0.941 ns). In every core cycle each lane takes a valid-qualified
word of 25 PAM4 symbols and returns 25 signed 8-bit DAC codes that add a main FIR, near-end and
far-end crosstalk from both neighbouring lanes and a delayed reflection, bit-exact against the
reference model. One filter tile, `cem_tile`, is hardened once and placed eight times under the top
level `cem_top`, which holds the input registers, the feeders, eight history register files, four
profile SRAMs, the profile loader and the configuration ring.

<img src="runs/cem_top_routed.png" alt="Routed top level: memory column and top logic in the west strip, eight tiles stacked north to south" height="420">

Both levels are routed to GDS at full size and signed off: the sign-off command gave SIGNOFF PASS
on the tile and on the top in r13, at the outline goals, and the top's run found the tile's on the
same GDS and RTL. The project's own checks pass on the final netlists (r13). Every figure below
comes from the runs of r12 and r13, made on commits 53de537 (tile) and 672ea20 (top), whose flow
inputs are the same.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane rate | at least 26.5625 GBd | 26.567 GBd (`bench_lane_gbaud`) | r13, 672ea20 |
| Latency, input register to output register | at most 9 cycles, equal on all lanes | 7 on every lane | r13 (bench, check-latency), 672ea20 |
| Setup, slow corner with 5% OCV | no negative slack | tile +21.0 ps, top +138.5 ps | r13, 53de537 and 672ea20 |
| Hold, slow and fast corners | no negative slack | tile +12.6 ps, top +10.1 ps; flat +10.1 ps | r13, 53de537 and 672ea20 |
| Tile size | about 27,000 cells | 27,565 cells at MAIN_TAPS = 10 | r13, 53de537 |
| Top's own logic | about 12,000 cells | 7,833 cells in synthesis | r13, 672ea20 |
| Tile outline | at most 8,100 um2 | 8,024.1 um2 (125.928 x 63.720 um) | r13, 53de537 |
| Top outline | at most 89,300 um2 | 89,259.8 um2 (173.448 x 514.620 um) | r13, 672ea20 |
| Tile starting utilization | 58% | 58.0% at the floorplan, 63.3% routed | r13, 53de537 |
| Top strip utilization, macros counted | 52% | 44.1% routed; the nets past the profile memories set the strip | r11, r13, 672ea20 |
| Channels between tiles | at most 10 um | 0.54 um | r11, r13, 672ea20 |
| Static IR drop at full load | 1.0% tile, 2.0% top | tile 0.52%, top 1.60% with the tiles' current | r13, 53de537 and 672ea20 |
| Idle power | within 15% of full load | 12.1% (23.52 of 193.62 mW) | r12, 672ea20 |
| Partial-load power | within 35% of full load | 34.0% (65.85 of 193.62 mW) | r12, 672ea20 |
| Flops behind clock gates | at least 90% | 97.89% over both levels | r13 (check-gating), 672ea20 |
| SLVT share of cells | at most 32% | 0% of 277,112 cells | r13 (check-vt), 672ea20 |
| Full sign-off at both levels | SIGNOFF PASS | tile PASS, top PASS | r13, 53de537 and 672ea20 |

The runs are recorded in [runs/index.rst](runs/index.rst), with excerpts of the sign-off reports
and the worst paths of each mode and corner. Figures that rest on the memories' typical-only views
(their paths, their power and the drop they cause) are estimates.

## Status

RTL freeze is declared at commit c2d8052 (the last change to `rtl/`): the tile has 27,565 cells
and 4,211.0 um2 in synthesis, the top's own logic 7,833 cells and 1,238.2 um2 (r13). Later RTL
changes need a reason from a report, a review or a failing test, recorded with the change.

Closed: the specification, the reference model, the RTL of both levels, the testbench (seven runs,
passing at both levels with 100% of lines covered, and 98.98% of the top's branches), mutation
testing at both levels, constraints by mode, both levels routed to GDS with an ECO stage on each
routed database, the whole sign-off of both levels at the outline goals, the hand-off views with
self-contained SDC and each workload's power and activity, the integration guide, and the
project's own checks: scan shift through every chain, the four-state reset simulation, latency,
power ratios, clock gating, Vt mix, utilization and flat timing across the hierarchy.

Open, none of them a miss of a target:

- Seven mutants survive within the bars (tile 8, 108, 116; top 11, 13, 92, 95). Each was shown by
  simulation to change no output under inputs that the specification allows, without a proof (r10).
- The tile's hold cells (2,500) sit mostly on its operand delay lines, where gated branches of the
  tree meet with no logic between registers; they were not reduced (r12).
- The top's strip is 44.1% full against the 52% starting figure, because the nets that pass each
  inner profile memory set its width; the goal's own outline overflowed (r11).
- The tiles' registers arrive about 55 ps after the top's own at the slow corner, which flat timing
  accepts (r13, integration guide).

## Release 1.0

Release 1.0 is commit c1b67f5. A clean checkout of it rebuilt both levels with
`make signoff`, which gave SIGNOFF PASS on the tile and on the top and passed every project check,
and `signoff run --release` then gave SIGNOFF PASS at both levels (r14). The release contains the
RTL and testbench, the constraints by mode, the flow to GDS with its ECO stage, the sign-off
configurations, the hand-off views that `make handoff` writes (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, self-contained SDC by mode, and each workload's power and activity), the
specification, interface, integration guide and review table. Nothing is pending at either level.
The open items above are not misses of a target.

## Using the repository

You need the machine's `signoff` command (the project's sign-off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout for pictures and the GDS merge, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels; the tile through global placement with its equivalence proof; the placed top; the early sign-off of both levels; the floorplan check and its self-test |
| `make signoff` | rebuilds both levels to GDS, writes the hand-off views, runs `signoff run` on the tile and then the top, and runs the project's own checks |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode with every port delay as a number, and each workload's power and activity, for both levels in `build/handoff/` |
| `make handoff-figures` | measures the integration guide's figures on the final layouts and rewrites its tables |
| `make top-global-route` | the top through its global route alone, to judge a floorplan |
| `make checks`, `make check-selftests` | the project's own checks, and each check run once on a damaged input |
| `make tile-final`, `make top-final` | one level to GDS |

`.ci/run` calls `make ci`. Stages are redone when their inputs' content changes; `build/` holds
every result and can be removed at any time.

## Documents

- [Specification](doc/spec.rst): function, profile, pipeline, memories, ring, resets, clocks, floorplan.
- [Interface](doc/interface.rst): ports and registers of both levels, and where requests meet.
- [Integration guide](doc/integration.rst): views, pins, budgets, clocks, resets, grid, scan and power for the team that places `cem_top`.
- [Design review](doc/design_review.rst): the cases found in the plan, in the closure reading and in the strip plan, and what covers each.
- [Runs](runs/index.rst): the run table and a record of each run that decided something.
