# Dasyure-CEM

Dasyure-CEM is an eight-lane backplane channel emulator with crosstalk injection, built in ASAP7
for a core clock of 1.0625 GHz (0.941 ns). In every core cycle each lane takes a valid-qualified
word of 25 PAM4 symbols and returns 25 signed 8-bit DAC codes that add a main FIR, near-end and
far-end crosstalk from both neighbouring lanes and a delayed reflection, bit-exact against the
reference model. One filter tile, `cem_tile`, is hardened once and placed eight times under the top
level `cem_top`, which holds the input registers, the feeders, eight history register files, four
profile SRAMs, the profile loader and the configuration ring.

<img src="runs/cem_top_routed.png" alt="Routed top level: memory column and top logic in the west strip, eight tiles stacked north to south" height="420">

Both levels are routed to GDS at full size, and both are signed off: the sign-off command gave
SIGNOFF PASS on the tile (r06) and on the top (r09), whose run found the tile's on the same GDS and
RTL. The project's own checks pass on the final netlists (r08).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane rate | at least 26.5625 GBd | 26.567 GBd (`bench_lane_gbaud`) | r04, r06 |
| Latency, input register to output register | at most 9 cycles, equal on all lanes | 7 on every lane | r04, check-latency |
| Setup, slow corner with 5% OCV | no negative slack | tile +15.2 ps, top +133.6 ps (sign-off) | r06, r09 |
| Hold, slow and fast corners | no negative slack | tile +12.6 ps, top +16.1 ps (sign-off) | r06, r09 |
| Tile size | about 27,000 cells | 27,565 cells at MAIN_TAPS = 10 | r06 |
| Top's own logic | about 12,000 cells | 7,839 cells in synthesis | r08 |
| Tile starting utilization | 58% | 58.0% at the floorplan, 65.0% routed | r02, r06 |
| Top strip utilization, macros counted | 52% | 37.4% placed; routing past the profile SRAM sets the strip width | r08 |
| Static IR drop | 1.0% tile, 2.0% top | tile within 1.0%; top 1.69% with the tiles' current | r06, r09 |
| Idle power | within 15% of full load | 13.3% (27.20 of 204.72 mW) | r07 |
| Partial-load power | within 35% of full load | 34.9% (71.36 of 204.72 mW) | r07 |
| Flops behind clock gates | at least 90% | 97.9% over both levels | check-gating |
| SLVT share of cells | at most 32% | 0% | check-vt |
| Full sign-off at both levels | SIGNOFF PASS | tile PASS, top PASS | r06, r09 |

The runs are recorded in [runs/index.rst](runs/index.rst), with excerpts of the sign-off reports.
Figures that rest on the memories' typical-only views are estimates.

## Status

RTL freeze is declared at commit c2d8052 (the last change to `rtl/`): the tile has 27,565 cells
and 4,211.0 um2 in synthesis, the top's own logic 7,839 cells and 1,238.5 um2 (r08). Later RTL
changes need a reason from a report, a review or a failing test, recorded with the change.

Closed: the specification, the reference model, the RTL of both levels, the testbench (seven runs,
passing at both levels with 100% of lines and 98.9% of branches covered), mutation testing at
both levels, constraints by mode, both levels routed to GDS, the whole sign-off of both levels, and the
project's own checks: scan shift through every chain, the four-state reset simulation, latency,
clock gating, Vt mix, utilization and flat timing across the hierarchy.

Open: the partial-load ratio passes by 0.1 point, and only because the second-level clock gate
deepened the tile's tree and raised full-load power more than partial-load power (r07); the tree
should not pad the ungated branches, and the top's hold buffers on the symbol inputs are the next
saving. The surviving mutants listed in r06 and r09 need better tests or a proof that they change
no output.

## Using the repository

You need the machine's `signoff` command (the project's sign-off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout for pictures and the GDS merge, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels; the tile through global placement with its equivalence proof; the placed top; the early sign-off of both levels; the floorplan check and its self-test |
| `make signoff` | rebuilds both levels to GDS, writes the hand-off views, runs `signoff run` on the tile and then the top, and runs the project's own checks |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make checks`, `make check-selftests` | the project's own checks, and each check run once on a damaged input |
| `make tile-final`, `make top-final` | one level to GDS |

`.ci/run` calls `make ci`. Stages are redone when their inputs' content changes; `build/` holds
every result and can be removed at any time.

## Documents

- [Specification](doc/spec.rst): function, profile, pipeline, memories, ring, resets, clocks, floorplan.
- [Interface](doc/interface.rst): ports and registers of both levels, and where requests meet.
- [Design review](doc/design_review.rst): the cases found in the plan and what covers each.
- [Runs](runs/index.rst): the run table and a record of each run that decided something.
