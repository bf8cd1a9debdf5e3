# Dasyure-CEM

Dasyure-CEM is an eight-lane backplane channel emulator with crosstalk injection, built in ASAP7
for a core clock of 1.0625 GHz (0.941 ns). In every core cycle each lane takes a valid-qualified
word of 25 PAM4 symbols and returns 25 signed 8-bit DAC codes that add a main FIR, near-end and
far-end crosstalk from both neighbouring lanes and a delayed reflection, bit-exact against the
reference model. One filter tile, `cem_tile`, is hardened once and placed eight times under the top
level `cem_top`, which holds the input registers, the feeders, eight history register files, four
profile SRAMs, the profile loader and the configuration ring.

<img src="runs/cem_top_routed.png" alt="Routed top level: memory column and top logic in the west strip, eight tiles stacked north to south" height="420">

Four releases stand side by side. Release 1.0 saturates a filtered code to -128 to 127, and release
1.1 saturates it to -127 to 127, as an ECO of 75 cells in the routed tile, with the top kept as it
was. Release 1.2 is release 1.1's function placed and routed again from synthesis at both levels,
a drop-in replacement with the same pins and outline, with 118 hold cells in the tile instead of
2,501, 265 at the top instead of 1,802, a lighter clock tree and spare-cell groups for metal-only
changes. Releases 1.0 and 1.1 are signed off (SIGNOFF PASS on `cem_tile` and `cem_top` in r13, on
`cem_tile_eco1` and `cem_top_eco1` in r15). Release 1.2 is not signed off: sign-off gives SIGNOFF
OPEN on `cem_tile_1p2` and on `cem_top_1p2`, which stay open on the power goals of the release alone
(23.29 mW against 22.50 for the tile, 275.33 mW against 270.2 for the top; r18; the top's `levels`
item reads the tile's OPEN verdict). Release 1.3 keeps a lane mapping symbols until its first profile
load, where release 1.2 sent codes of 0, as a metal-only ECO that puts 40 of the top's spare cells to
use and leaves the tile as it is. `cem_tile_1p3` and `cem_top_1p3` give SIGNOFF PASS in a clean
`make signoff` of 9e9ec99 (r19), and again in one `make signoff` of all eight configurations on a
clean clone of 966bae9 (r21).
Release 1.0's figures come from the runs of r12 and r13 (commits 53de537 for the tile and 672ea20
for the top, whose flow inputs are the same), release 1.1's from r15 (commit f02524d) and release
1.2's from r18 (commits 030c8a2 for the tile and afa3826 for the top, whose flow inputs for the
tile are the same), and release 1.3's from r19 (commit 9e9ec99).

## Targets and results

| Target | Specification | Release 1.0 | Run, commit | Release 1.1 (r15, f02524d) | Release 1.2 (r18) | Release 1.3 (r19, 9e9ec99) |
|---|---|---|---|---|---|---|
| Lane rate | at least 26.5625 GBd | 26.567 GBd (`bench_lane_gbaud`) | r13, 672ea20 | 26.567 GBd | 26.567 GBd | 26.567 GBd |
| Latency, input register to output register | at most 9 cycles, equal on all lanes | 7 on every lane | r13 (bench, check-latency), 672ea20 | 7 on every lane | 7 on every lane | 7 on every lane |
| Setup, slow corner with 5% OCV | no negative slack | tile +21.0 ps, top +138.5 ps | r13, 53de537 and 672ea20 | tile +21.0 ps, top +138.5 ps | tile +19.9 ps, top +77.6 ps | tile +19.9 ps, top +78.4 ps |
| Hold, slow and fast corners | no negative slack | tile +12.6 ps, top +10.1 ps; flat +10.1 ps | r13, 53de537 and 672ea20 | tile +12.6 ps, top +10.1 ps; flat +10.1 ps | tile +5.2 ps, top +0.8 ps; flat 0.0 ps | tile +5.2 ps, top +0.8 ps; flat +0.1 ps |
| Tile size | about 27,000 cells | 27,565 cells at MAIN_TAPS = 10 | r13, 53de537 | 27,938 cells in the resynthesis (the reference of the proof); 75 cells added to the layout | 27,938 cells in synthesis; 1,128 spare cells besides in the layout | release 1.2's tile, unchanged |
| Top's own logic | about 12,000 cells | 7,833 cells in synthesis | r13, 672ea20 | unchanged | 7,833 cells in synthesis; 1,077 spare cells besides | 7,865 cells in the patched RTL's synthesis; 40 of the 1,077 spare cells put to use in metal |
| Tile outline | at most 8,100 um2 | 8,024.1 um2 (125.928 x 63.720 um) | r13, 53de537 | unchanged, 8,024.1 um2 | release 1.1's, 8,024.1 um2 | unchanged |
| Top outline | at most 89,300 um2 | 89,259.8 um2 (173.448 x 514.620 um) | r13, 672ea20 | unchanged, 89,259.8 um2 | release 1.1's, 89,259.8 um2 | unchanged |
| Tile starting utilization | 58% | 58.0% at the floorplan, 63.3% routed | r13, 53de537 | 63.5% routed | 58.2% at the floorplan, 63.7% routed | unchanged |
| Top strip utilization, macros counted | 52% | 44.1% routed; the nets past the profile memories set the strip | r11, r13, 672ea20 | 44.1%, unchanged | 44.3% routed | 44.3%, unchanged |
| Channels between tiles | at most 10 um | 0.54 um | r11, r13, 672ea20 | unchanged, 0.54 um | unchanged, 0.54 um | unchanged |
| Static IR drop at full load | 1.0% tile, 2.0% top | tile 0.52%, top 1.60% with the tiles' current | r13, 53de537 and 672ea20 | tile 0.52%, top 1.60% | tile 0.45%, top 1.60% with the tiles' current | tile 0.45%, top 1.60% |
| Idle power | within 15% of full load | 12.1% (23.52 of 193.62 mW) | r12, 672ea20 | 12.2% (23.62 of 194.03 mW) | 12.3% (23.39 of 190.89 mW) | 12.3% (23.39 of 190.89 mW) |
| Partial-load power | within 35% of full load | 34.0% (65.85 of 193.62 mW) | r12, 672ea20 | 34.0% (65.95 of 194.03 mW) | 34.1% (65.01 of 190.89 mW) | 34.1% (65.01 of 190.89 mW) |
| Flops behind clock gates | at least 90% | 97.89% over both levels | r13 (check-gating), 672ea20 | 97.89% | 97.24% (36,632 of 37,672 flops; spare flops ungated) | 97.24% (the eight used spare flops are ungated) |
| SLVT share of cells | at most 32% | 0% of 277,112 cells | r13 (check-vt), 672ea20 | 0% of 277,712 cells | 0% of 269,714 cells | 0% |
| Full sign-off at both levels | SIGNOFF PASS | tile PASS, top PASS | r13, 53de537 and 672ea20 | tile PASS, top PASS | tile OPEN and top OPEN, each on its power goal alone (the top's `levels` item follows the tile's verdict) | tile PASS, top PASS in the clean `make signoff` of 9e9ec99 (r19) and in that of 966bae9 (r21); `--release` PASS on both (r19 tile, r20 top) |
| ECO size (release 1.1's goals) | at most 250 cells added to the tile, none moved; none added at the top | | | 75 added, 0 moved, 0 removed, 277 nets rerouted; top 0 added | | |
| Power at full load (release 1.2's goals) | tile at most 22.50 mW, top at most 270.2 mW | tile 23.62 mW, top 278.10 mW (r13) | | tile 23.68 mW, top 278.59 mW | tile 23.29 mW, top 275.33 mW, both open in `tb/pending` |  tile 23.29 mW, top 275.34 mW; release 1.2's goals are not carried into release 1.3 |
| Hold cells (release 1.2's goals) | at most 500 in each level | | | tile 2,501, top 1,802 | tile 118, top 265 (`check-hold-cells`) | tile 118, top 265 |
| Metal-only ECO (release 1.3's goals) | no cell added, moved or removed at the top; tile at most 23.41 mW, top at most 276.7 mW | | | | | 0 added, 0 moved, 0 removed, 147 nets rerouted; tile 23.29 mW, top 275.34 mW |

The runs are recorded in [runs/index.rst](runs/index.rst), with excerpts of the sign-off reports
and the worst paths of each mode and corner. Figures that rest on the memories' typical-only views
(their paths, their power and the drop they cause) are estimates.

## Status

RTL freeze is declared at commit c2d8052 (the last change to `rtl/`): the tile has 27,565 cells
and 4,211.0 um2 in synthesis, the top's own logic 7,833 cells and 1,238.2 um2 (r13). `rtl/` now
holds release 1.0 and is locked, and later changes come as patches in `eco/`, as release 1.1's did.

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
- Release 1.1's bench runs take about 50 s together, against the 40 s that sign-off advises, because
  the saturation run writes six whole profiles over the 100 MHz ring (r15).
- Release 1.1's fold is defined by the RTL for states in which a lane both filters and maps. No
  run reaches them, since operation never does, and only the equivalence proofs cover them (r15).
- Release 1.3's bench runs take about 95 s together under load (68 s for release 1.2's), over the
  40 s that sign-off advises, since +test=first_load and the reloads of the reset run add to them (r19).
- In release 1.3's reset run a write that trials 25 to 27 must not run shows only at the next
  reload of the trial lanes, and LANE_CTRL of those lanes is read back after the last trial alone;
  the switch is checked to the word only in +test=first_load, and the other runs would accept a
  switch one word late (r19).
- Release 1.0's top had one more survivor in r21, mutant 111 (control): tile 7's coefficient clock
  gate kept shut during a core reset, so its coefficients keep the last profile. Sign-off set it
  aside by rule at releases 1.1's and 1.2's tops in that run and proved it equivalent at release
  1.3's, whose tiles hold the same coefficient logic. It changes no output, by a reading of the tile's
  control (a coefficient reaches the sum only through the nonzero flags, which the reset clears and
  only a load sets again) and by a probe of the reset run with it on tiles 5 and 7; not proved on release 1.0 (r21).

## Release 1.0

Release 1.0 is commit c1b67f5. A clean checkout of it rebuilt both levels with
`make signoff`, which gave SIGNOFF PASS on the tile and on the top and passed every project check,
and `signoff run --release` then gave SIGNOFF PASS at both levels (r14). The release contains the
RTL and testbench, the constraints by mode, the flow to GDS with its ECO stage, the sign-off
configurations, the hand-off views that `make handoff` writes (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, self-contained SDC by mode, and each workload's power and activity), the
specification, interface, integration guide and review table. Nothing is pending at either level.
The open items above are not misses of a target.

## Release 1.1

Release 1.1 is commit 27adc98. It saturates a filtered code symmetrically, to -127 to 127: every
result below -127 after the shift and rounding, -128 included, leaves as -127. The positive limit,
the rounding, the bypass codes and the idle lanes' zero code are unchanged, so only bit 0 of a code
can differ from release 1.0. Release 1.0's RTL, flow, constraints, bench, model and configurations
are frozen, and `make` still rebuilds release 1.0's databases from them. The change is the patch
`eco/cem_eco1.patch` (RTL, model, bench and the specification's rule), which the build applies to a
copy in `build/eco1/src`, and `eco/tile.tcl` adds its 75 cells to release 1.0's routed tile with
every other cell locked. Release 1.0 had no spare cells, so the ECO places new cells and is not a
metal-only change. The top keeps every cell, wire and pin of release 1.0 and takes the patched
tile's GDS and views.

- `cem_tile_eco1`: SIGNOFF PASS in r15, and again in the clean `make signoff` of 27adc98 and with `--release` (r16).
- `cem_top_eco1`: SIGNOFF PASS in r15, and again in that `make signoff` and with `--release` (r16).
- The project's own checks pass on release 1.1's netlists and parasitics (r15, r16), and so does the test of the patch.
- Nothing is pending. The bench's eight runs take about 50 s together, over the 40 s that sign-off
  advises for its gate-level and mutant runs, which are slower for it (r15).

For the integrator, nothing changes at the block's edge: only the GDS, Liberty, netlist and SPEF
are new, and `make handoff` writes them with the release in every name (`build/handoff/cem_top-1.1/`),
beside release 1.0's. The integration guide's section Release 1.1 gives the figures.

## Release 1.2

Release 1.2's layouts and sign-off come from commit afa3826. It is release 1.1's function, built again from synthesis on release
1.1's patched sources with the settings of `flow/tile/release_1p2.tcl` and `flow/top/release_1p2.tcl`,
inside release 1.1's outline and behind its pins, pin order and memory places, which sign-off's
frozen check and the project's memory-place check hold. The record is r17 (where release 1.1's hold
cells sat, and why) and r18 (the runs, before and after).

- Hold cells are removed at their cause: the scan chains are stitched again after the tree, leaf net
  by leaf net; an input port's own buffer is sized as a delay cell; hold repair serves only the ends
  that miss its margin. The tile keeps 118 hold cells (2,501 in release 1.1) and the top 265
  (1,802), each within the limit of 500 (`make check-hold-cells`).
- The tile's tree aims at 60 ps edges: 288 clock buffers (324), 3.30 mW of clock power (3.64).
- Spare-cell groups (tie cell, two NOR3, AO31, NAND2, NOR2, AOI22, OAI21, INV, BUF, and a scan flop in
  every fourth group) stand on a 12 um grid, 6 um over the tile's output stage and the tree's sums:
  1,128 cells in the tile, 1,077 at the top, listed with their places in each level's hand-off.
- `cem_tile_1p2`: SIGNOFF OPEN in r18; every check passes and the goal of 22.50 mW is open at
  23.29 mW (release 1.1: 23.68 mW).
- `cem_top_1p2`: SIGNOFF OPEN in r18; 28 checks pass, and two are open: its power goal (275.33 mW
  against 270.2; release 1.1: 278.59 mW) and `levels`, which reads the tile's OPEN verdict. Worst
  slack +77.6 ps setup at SS and +0.8 ps hold at FF; IR drop 1.60%.
- Open, in `tb/pending` with figure and cause: both power goals. Three attempts (r18) took the hold
  cells' power from 0.31 to 0.02 mW and the tree's by 0.33 mW, and a denser placement gave 23.23 mW;
  the tile's flops and its full-load datapath, which are the function's own, take 19.3 of the 23.29 mW,
  so the layout alone cannot reach 5 % less; a probe at synthesis that priced power under the
  full-load activity found 0.6 % by its own estimate and was not carried to layout. `signoff run
  --release` therefore cannot pass on either release 1.2 configuration: run on 2895677, it gave
  SIGNOFF FAIL on `cem_tile_1p2` on the power goal alone (28 checks passed) and on `cem_top_1p2` on
  the power goal and `levels` alone (29 passed; `runs/r18_tile_release_report.txt`,
  `runs/r18_top_release_report.txt`).
- Mutants survive within the bars: tile 8, 92 and 108, top 11, 13, 92 and 95 (r18). Tile 92 is new
  against release 1.1's run; read from the RTL, not proved, it changes only when the hi neighbour
  register captures a word that no output reads, and no test was added for it.
- The tiles' registers are clocked 59.2 ps after the top's at SS (release 1.1: 54.7 ps), set by the
  step that delays each tile's clock pin until hold into and out of the tile is even; the top's worst
  hold slack at sign-off is +0.8 ps at FF.
- The project's own checks on release 1.2 (`make checks-1p2`): scan shift through every chain, reset, latency, power ratios (full load 190.89 mW, idle 12.3%, partial 34.1%), gating 97.24%, no SLVT cell, utilization (tile 63.3%, strip 44.3%), flat timing (worst hold 0.0 ps at FF, setup +19.9 ps), hold cells and memory places all pass on the final layouts and both sign-off runs' parasitics. Flat timing first failed on the 9,116 unused outputs of spare cells, which it now counts apart from the 1,000 unused outputs that it allows.

For the integrator, release 1.2 drops in for release 1.1. Its views are new and carry the release in
every name (`build/handoff/cem_top-1.2/`), and the order of the flops inside each scan chain is new;
the integration guide's section Release 1.2 gives the figures.

## Release 1.3

Release 1.3's layout comes from commit d472a3c's ECO stage and its sign-off figures from 9e9ec99.
A lane whose bypass bit is cleared before any profile has been loaded since the core reset now keeps
mapping symbols to codes until its first load takes effect, and from then on the bypass bit alone
selects the mode. In release 1.2 such a lane filtered with the reset profile and sent codes of 0,
which a far-end receiver takes for a loss of signal. The top drives each tile's `ctl_bypass` with
the bypass bit ORed with the complement of the lane's loaded flag registered one edge later, so the
first filtered word is the first word of the new profile. The record is r19.

- The change is the second patch, `eco/cem_eco2.patch` (RTL, model, bench, specification and
  interface), applied after release 1.1's to a copy in `build/eco2/src`. The bench gains
  `+test=first_load` and the assertion `no_flat_word`, seen failing on release 1.2's RTL and on a
  variant that takes the flag directly; the reset, swap and ring runs are mended so that the new rule
  does not blind them (review table, section Release 1.3).
- `eco/top_1p3.tcl` builds it on release 1.2's routed top from spare cells found by query: 8 flops,
  8 AO31, 8 inverters and 16 buffers (15 repeat the flag, 1 delays a scan path for hold). The flops
  join scan chain 32. No cell is added, moved, removed or resized; 108 nets were routed by the stage
  and sign-off counts 147 rerouted. The top's spare list now marks each cell used or free, and 1,037
  remain free. The tile is release 1.2's.
- `cem_tile_1p3`: SIGNOFF PASS, 23.29 mW against 23.41 (r19). Release 1.2's goal of 22.50 mW stays
  open under release 1.2 and is not carried into release 1.3.
- `cem_top_1p3`: every check passes, 275.34 mW against 276.7, setup +78.4 ps at SS, hold +0.8 ps at
  FF as in release 1.2 (r19, in three runs on the same layout). SIGNOFF PASS (31 checks) in the clean `make signoff` of 9e9ec99 (r19), and again in that of 966bae9 (r21). `signoff run --release` gave SIGNOFF PASS on `cem_tile_1p3` (29 checks, r19) and on `cem_top_1p3` (31 checks, the record compared, nets_rerouted 147; r20, `runs/r20_top_release_report.txt`).
- The project's own checks pass on release 1.3 (`make checks-1p3`), with the scan, hold-cell and
  flat-timing checks reading each level's spare list, in which a used spare is a cell of the function.
- Mutants survive within the bars, release 1.2's own: top 11, 13, 92, 95; tile 8, 108, 116 in the
  tile's run (8, 92, 108 in a second draw). No mutant of the patch's own lines was drawn.

For the integrator, nothing changes at the block's edge; the top's GDS, netlist, SPEF and timing
views are new, `make handoff` writes them as `build/handoff/cem_top-1.3/`, and the integration
guide's section Release 1.3 says what software sees.

## Using the repository

You need the machine's `signoff` command (the project's sign-off), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD and KLayout for pictures and the GDS merge, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|---|
| `make ci` | the test command: release 1.3's lock, design, bench and coverage at the top (eight cores) and lock, design and bench of its tile on the second patched copy; both patches' tests; release 1.2's tile through global placement with its equivalence proof and its placed top, with the early sign-off of both levels and the floorplan check and its self-test. It leaves to `make signoff` the mutants of every level and release (since 39ce59b), release 1.0's and 1.1's function checks, the tile's coverage, every placement but release 1.2's, every routed layout and release 1.3's ECO. On a clean clone of 7bcb55a with an empty HOME on a quiet machine (15 cores) it passed in 398 s (6.6 minutes), the placed top's flow setting the length; on a clean clone of 39ce59b beside sign-off runs (a load of 12 to 18) it took 678 s (r20). With the top's mutants, in its run on 4a76517, it took 1,470 s |
| `make signoff` | rebuilds every release to GDS with its hand-off views and runs `signoff run` on all eight configurations (`cem_tile`, `cem_top`, `cem_tile_eco1`, `cem_top_eco1`, `cem_tile_1p2`, `cem_top_1p2`, `cem_tile_1p3`, `cem_top_1p3`), each release's own checks and the tests of both patches (`scripts/signoff_all.sh`). Releases 1.0 and 1.1 are built beside 1.2 and 1.3; each release's tile is signed off as soon as it and what it reads are built, and its top and its own checks then take one of three top-level slots (since 2df8879), four cores a run; `build/signoff_all/times.tsv` gives each part's time. It stops at once unless 40 GB are free under `build/`. `make signoff-1.3` does the newest release alone, and `signoff-1.0`, `signoff-1.1`, `signoff-1.2` the others. One run on a clean clone of 966bae9 with an empty HOME passed in one piece in 281 minutes, every part passing: SIGNOFF PASS on `cem_tile`, `cem_top`, `cem_tile_eco1`, `cem_top_eco1`, `cem_tile_1p3` and `cem_top_1p3`, SIGNOFF OPEN on `cem_tile_1p2` on its power goal alone and on `cem_top_1p2` on its power goal and `levels` alone, and every release's own checks and both patch tests passing (r21, `runs/r21_make_signoff.rst`). Times of its parts: builds 18 minutes (1.0 10 beside 1.2 11, then 1.1 7 beside 1.3 7); the four tiles' sign-off side by side, 50 to 59 minutes; the tops' 98 to 105 minutes three at once and 99 for release 1.3's, which waited for a slot and ran alone from its 17th minute; each release's own checks 9 to 15 minutes. It wrote 29 GB under `build/`, and the memory in use was at most 27 GB when read. |
| `make tile-1p2-STAGE`, `make top-1p2-STAGE`, `make checks-1p2`, `make spare-images`, `make hold-diagnosis` | any stage of release 1.2, its checks (hold cells and memory places among them), pictures of its spare cells, and the hold cells of a routed level traced to their register pairs |
| `make top-1p3`, `make tile-1p3`, `make top-1p3-image`, `make checks-1p3`, `make handoff-1p3`, `make eco2-source`, `make eco2-patch-test` | release 1.3's ECO on release 1.2's top, the tile's frozen start, the pictures with the used spare cells, its checks, its views, and the second patch's copy and test |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode with every port delay as a number, and each workload's power and activity, for both levels of every release in `build/handoff/`, with release 1.2's and 1.3's lists of spare cells (release 1.3's marks each cell used or free) |
| `make eco1-source`, `make eco1-patch-test` | release 1.1's patched copy of the sources, and the test that the patch applies exactly and changes nothing else |
| `make tile-eco1-views`, `make top-eco1`, `make checks-eco1` | release 1.1's tile ECO with its views, its top, and the project's checks on it |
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
