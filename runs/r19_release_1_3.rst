r19: release 1.3, a lane maps symbols until its first load, as a metal-only ECO on spare cells
=============================================================================================

Release 1.3 changes what drives each tile's ``ctl_bypass``. In release 1.2 a lane whose bypass bit
is cleared before any profile has been loaded since the core reset filters with the reset profile,
whose coefficients are all 0, and its codes are all 0. In release 1.3 such a lane keeps mapping
symbols until its first load takes effect, and from then on the bypass bit alone selects the mode.
The tile is release 1.2's, unchanged. The change is the second patch, ``eco/cem_eco2.patch``
(RTL, reference model, bench, specification and interface), which applies after release 1.1's patch
to a copy in ``build/eco2/src``, and ``eco/top_1p3.tcl``, which builds it from release 1.2's spare
cells on release 1.2's routed top.

The logic
---------

``cem_config`` registers each lane's loaded flag on every core edge (``loaded_delay``, no reset)
and drives the tile with ``lane_bypass | ~loaded_delay``. The loaded flag is set at E2, the edge of
the load's strobe, and a mode change at edge X first applies to the word captured at X-1, so the
mode changes at E2+1 and the first filtered word is the one captured at E2, the first of the new
profile. Taken from the flag directly, the mode would change at E2 and the word captured at E2-1
would leave as zero codes under the reset profile. The bench's assertion ``no_flat_word`` (a valid
word of zero codes right after a valid mapped word fails unless the model also filters to zero) was
seen failing on release 1.2's RTL and on a variant that takes the flag directly, both with the
patched bench in the simulator at seed 1::

   release 1.2's RTL, +test=first_load: 7 failures of no_flat_word, BENCH FAIL
     lane 2 cycle 5371 (word captured at edge 5364): a valid word of zero codes follows a valid
     mapped word before the first filtered word
   flag taken directly (tile_bypass = lane_bypass | ~loaded), +test=first_load: 8 failures
     lane 2 cycle 6437 (word captured at edge 6430): the same, on the word captured at E2-1
     (the patched design switches at edge 6431)

On release 1.2's RTL +test=resets (2 failures) and +test=saturation (6) fail too. The patched design
passes every run. No mutant of the patch's own lines was drawn in the mutant runs below, so the
eight stuck-high bits of ``loaded_delay`` were read against the runs by hand: each lane's is caught
by +test=first_load and by at least one other run.

The ECO
-------

The loaded flag's register has only its complement (QN), so each lane takes a spare inverter beside
it for the flag, spare buffers that repeat the flag at most 60 um a stretch to a spare flop beside
the tile's ``ctl_bypass`` pin, and a spare AO31 beside the pin whose three AND inputs take the flop's
QN and whose OR input takes the bypass bit's net, which no longer reaches the tile. Each flop joins
chain 32 just ahead of the chain's nearest flop, with that flop's scan enable, so eight flops keep
the chain's inversions even. Every cell is the nearest free spare of its type to its target, read
from release 1.2's spare list. A first mapping with 120 um stretches broke the 320 ps slew limit on
six pins (427 ps at one flop's D), so the stretches were halved. After the route one new scan path
kept 1.2 ps of hold at FF (into ``spare_64_flop_0/SI``), and the stage put that group's spare buffer
ahead of it and routed again.

.. list-table:: Spare cells used, from ``build/cem_top_1p3/reports/eco2_change.txt``
   :header-rows: 1

   * - Type
     - Used
     - Role
     - Free after the change
   * - ``SDFHx1`` (flop)
     - 8
     - loaded flag one edge later, one a lane
     - 19
   * - ``AO31x2``
     - 8
     - bypass bit or not yet loaded, into the tile
     - 97
   * - ``INVx1``
     - 8
     - loaded flag, from its register's QN
     - 97
   * - ``BUFx2``
     - 16
     - 15 repeaters of the flag, 1 hold delay on a scan path
     - 89
   * - all
     - 40
     -
     - 1,037 of 1,077

The flops stand at x = 6 to 39 um beside the tiles' pins (lane 0 at y = 485 um, lane 7 at 30 um),
the inverters at x = 16 to 38 um, y = 264 to 282 um beside the loader, and the list in
``build/cem_top_1p3/final/spare_cells.txt`` marks each cell used or free. No cell was added, moved,
removed or resized, and fill and placement are release 1.2's. The stage routed 108 nets anew (the
new nets, the nets whose pins changed, and the spare groups' tie nets), and the router changed the
wires of 28 others to make way. Sign-off counts 147 nets rerouted. The route is clean (no marker of
the router's checker, no antenna or wiring fault), and 0 slew, capacitance or fanout violators remain.

Sign-off's frozen check against release 1.2's final top (``cem_top_1p3``, r19)::

   PASS  frozen       6 of 6 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
         placement 0 changes, base_layers 0 changes
   goals: cells_added 0 (at most 0), cells_moved 0 (at most 0), cells_removed 0 (at most 0),
          nets_rerouted = 147, with no bound

Timing before and after
-----------------------

.. list-table:: Worst slack of the top at sign-off, release 1.2 (r18) against release 1.3 (r19), ps
   :header-rows: 1

   * - Mode, corner
     - Setup 1.2
     - Setup 1.3
     - Hold 1.2
     - Hold 1.3
   * - func, SS
     - +77.6
     - +78.4
     - +10.0
     - +10.8
   * - func, TT
     - +219.3
     - +219.5
     - +7.8
     - +8.1
   * - func, FF
     - +298.1
     - +298.1
     - +0.8
     - +0.8
   * - shift, SS
     - +319.0
     - +319.9
     - +10.0
     - +10.8
   * - shift, TT
     - +506.8
     - +507.1
     - +7.8
     - +8.1
   * - shift, FF
     - +610.2
     - +610.2
     - +0.8
     - +0.8

The flow's own timing on extracted wires read +68.1 ps setup at SS and +10.0 ps hold at FF before
the change and +68.2 and +10.0 ps after it. The paths through the change keep at least 23.9 ps of
hold at FF. The worst hold at FF, +0.8 ps, is release 1.2's path from an input port and did not move.

Power and the checks
--------------------

The power check of the three workloads (``make checks-1p3`` on the final netlists with the
parasitics of the sign-off runs below) gives the top's own cells 0.002 mW more than release 1.2
(``make checks-1p2``, r18), and the tiles the same:

.. list-table:: Standard-cell power at TT, mW (memories left out)
   :header-rows: 1

   * - Workload
     - Release 1.2
     - Release 1.3
     - Share of full load, 1.3
   * - full load (``+test=workload``)
     - 190.887
     - 190.889
     - 100.0 %
   * - idle (``+test=idle``)
     - 23.392
     - 23.393
     - 12.3 %
   * - partial load (``+test=partial``)
     - 65.006
     - 65.008
     - 34.1 %

Sign-off's full-load power of the top, with each tile at the 23.29 mW of its own run and the
memories at their estimate, is 275.34 mW against release 1.2's 275.33 (goal at most 276.7). The
static drop is release 1.2's: 1.60 % at the top (11.2 mV at a history memory) and 0.45 % in the tile.

Every project check passes on release 1.3 (``make checks-1p3``): scan shift through all 34 chains,
the top's own holding 3,021 flops, 8 of them used spares on chain 32 in the order of the new chain
report; the four-state reset check on the RTL and the netlists; latency 7 on every lane; power
ratios; gating 97.24 % (the eight used spare flops are on the free clock); no SLVT cell; utilization
(tile 63.3 %, strip 44.3 %); flat timing (worst setup +19.9 ps at SS, hold +0.1 ps at FF); hold cells
(tile 118, top 265, the used spares counted as the function's cells); memory places. The checks that
set spare cells apart read each level's spare list (r19's change to them), and each was seen failing
on a bad list.

Sign-off
--------

``cem_tile_1p3`` signs off release 1.2's tile unchanged, with every frozen item kept against a
database read from release 1.2's final DEF: SIGNOFF PASS, 28 checks passed, 23.29 mW against the
goal of 23.41 mW (``runs/r19_tile_signoff_report.txt``). Release 1.2's goal of 22.50 mW stays open
under release 1.2 and is not carried into release 1.3.

``cem_top_1p3`` passed every check in three runs on the same layout: a recorded run of 26 checks
without coverage, mutants, drc and lvs; drc and lvs in a run of the layout and deck groups (whose
power and drop items failed there only because the tile's run had not finished); and coverage and
mutants on the final patch, with survivors 11, 13, 92 and 95, release 1.2's own
(``runs/r19_top_signoff_report.txt``). ``signoff run --release`` gave SIGNOFF PASS on ``cem_tile_1p3`` (29 checks passed, the record
compared; ``runs/r19_tile_release_report.txt``). On ``cem_top_1p3`` the first ``--release`` run was killed for memory (below), and the second, started at 19:07, had passed 28 checks with none failed when this record was written; its verdict is not recorded.

``make signoff`` on a clean clone of 9e9ec99 (``scripts/signoff_all.sh``, four cores a run) built
every release to its hand-off views in 25 minutes (releases 1.0 and 1.1 in 12 and 8 minutes beside
1.2 and 1.3 in 13 and 8) and then started all four releases' sign-off at once. Every tile run ended
as expected: ``cem_tile`` PASS, ``cem_tile_eco1`` PASS, ``cem_tile_1p2`` OPEN on its listed power
goal alone, ``cem_tile_1p3`` PASS. With four top-level runs at once and the release run beside them,
the machine's 47 GB ran out twice and the kernel killed the largest sign-off process: the first
``--release`` run of ``cem_top_1p3`` at 17:38, and ``cem_top_eco1``'s run at 18:35, after nine of
its checks had passed. Release 1.1's own checks then passed on the parasitics that run had written.
The tops that ran gave ``cem_top`` SIGNOFF PASS (30 checks), ``cem_top_1p2`` SIGNOFF OPEN on its power goal and ``levels`` alone, and ``cem_top_1p3`` SIGNOFF PASS (31 checks, the record compared). Release 1.0's and release 1.1's own checks passed; release 1.2's and 1.3's were still running when this was written (``runs/r19_clean_signoff.txt``). Release 1.1's top was not signed off again in this run, and its last PASS is r16's. ``scripts/signoff_all.sh`` now starts at most three releases' sign-off at once
(4ad8746), which has been tried only on a stand-in make.

What was not done
-----------------

- A whole ``make signoff`` passing in one piece: in the clean run of 9e9ec99 ``cem_top_eco1``'s run was killed for memory, and the checks of releases 1.2 and 1.3 had not finished when this was written (they passed on the working build, ``make checks-1p3`` above, and in r18). The top's ``--release`` run had not finished either.
- CI (``make ci``) passed on a clean clone of 9e9ec99 in 32.5 minutes beside four sign-off runs,
  against the aim of 20; the flow and the patch tests took 8.6 minutes and the top's mutants on
  eight cores the rest. They take twelve cores since f30fcac, which was not timed.
- The top's worst hold slack at FF stays at release 1.2's +0.8 ps, on an input port's path, and
  flat timing's at +0.1 ps.
- The eight ``loaded_delay`` flops clock on every edge, with no gate; the top's power rose by
  0.002 mW.
- The bench's runs take 95 to 107 s under load, over the 40 s that sign-off advises. In the reset
  run LANE_CTRL of the trial lanes is read back after the last trial alone, and a write that trials
  25 to 27 must not run shows only at the next reload. The switch is checked to the word only in
  +test=first_load; the other runs would accept a switch one word late.
- No mutant of the patch's own lines was drawn; the eight stuck-high bits of ``loaded_delay`` were
  read against the runs by hand, not run.
