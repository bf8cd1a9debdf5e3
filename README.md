# Dasyure-CEM

Dasyure-CEM is an eight-lane backplane channel emulator with crosstalk injection, built in ASAP7
for a core clock of 1.0625 GHz (0.941 ns). In every core cycle each lane takes a valid-qualified
word of 25 PAM4 symbols and returns 25 signed 8-bit DAC codes that add a main FIR, near-end and
far-end crosstalk from both neighbouring lanes and a delayed reflection, bit-exact against the
reference model. One filter tile, `cem_tile`, is hardened once and placed eight times under the top
level `cem_top`, which holds the input registers, the feeders, eight history register files, four
profile SRAMs, the profile loader and the configuration ring.

<img src="runs/cem_top_placed.png" alt="Placed top level: memory column and top logic in the west strip, eight tiles stacked north to south" height="420">

The design is not signed off. It has been synthesized and placed at full size at both levels; the
clock trees, routing, GDS and the full sign-off runs are the next work (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane rate | at least 26.5625 GBd | 26.567 GBd (`bench_lane_gbaud`) | r04 |
| Latency, input register to output register | at most 9 cycles, equal on all lanes | 7 on every lane (`bench_latency_cycles`) | r04 |
| Tile size | about 27,000 cells | 27,534 cells at MAIN_TAPS = 10 | r01 |
| Top's own logic | about 12,000 cells | 7,838 cells (15,335 placed, with port buffers) | r03 |
| Tile starting utilization | 58% | 58.0% at the floorplan, 60.2% placed | r02 |
| Top strip utilization, macros counted | 52% | 44.9% at the floorplan, 47.1% placed; the SRAM's width sets the strip | r03 |
| Setup at placement, slow corner, ideal clock | WNS no worse than -47 ps | tile +8.3 ps, top +119.3 ps | r02, r03 |
| Flops behind clock gates | at least 90% | tile 98.1% in synthesis | r01 |
| SLVT share of cells | at most 32% | 0% in both levels' synthesis | r01, r03 |
| Idle and partial-load power | within 15% and 35% of full load | not measured yet | open |
| Static IR drop | 1.0% tile, 2.0% top | not measured yet | open |
| Full sign-off at both levels | SIGNOFF PASS | not run yet | open |

The runs are recorded in [runs/index.rst](runs/index.rst). Setup at the slow corner is SS, 0.63 V,
100 C, with 5% OCV derates and 28 ps of setup uncertainty.

## Status

Closed: the specification, the reference model, the RTL of both levels, the testbench (seven runs,
all passing at both levels), mutation testing at the top, constraints by mode for both levels, the
tile's flow through detailed placement with four scan chains, the top's floorplan and placement with
its own two chains, the equivalence proof of the placed tile against the RTL, and the early
sign-off of both levels.

Open, each listed in `signoff/pending` once a full run shows it: clock trees, routing, GDS and the
hand-off views; the full sign-off runs; power of the three workloads and their ratios; static IR
drop; coverage; the project's own scripts for the scan shift simulation, the four-state reset
simulation and flat timing across the hierarchy.

## Using the repository

You need the machine's `signoff` command (the project's sign-off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout for pictures, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says
which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the continuous integration run: lock, design, bench and mutants at both levels, the tile through global placement with its equivalence proof, the placed top, the early sign-off of both levels, and the floorplan check with its self-test |
| `make tile-place`, `make top-place` | a level through detailed placement |
| `make tile-views` | the tile's abstract and timing views for the top |
| `signoff run signoff/cem_tile.toml` | the tile's sign-off; then `signoff/cem_top.toml` |

`.ci/run` calls `make ci`. Stages are redone when their inputs' content changes; `build/` holds
every result and can be removed at any time.

## Documents

- [Specification](doc/spec.rst): function, profile, pipeline, memories, ring, resets, clocks, floorplan.
- [Interface](doc/interface.rst): ports and registers of both levels, and where requests meet.
- [Design review](doc/design_review.rst): the cases found in the plan and what covers each.
- [Runs](runs/index.rst): the run table and a record of each run that decided something.
