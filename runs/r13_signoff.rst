r13: both levels signed off at the outline goals
================================================

The tile (clock tree with room, port register taps, ECO stage) and the top (0.54 um channels, the
44.496 um strip, input register taps, denser M6 over the history regfiles) were rebuilt with
``make tile-views`` and ``make top-final``. ``signoff run signoff/cem_tile.toml -j 8 --record``
then ``signoff run signoff/cem_top.toml -j 10 --record`` ran every check, on commit 53de537 for the
tile and 672ea20 for the top, whose flow inputs are the same (2026-12-23).

* ``SIGNOFF PASS cem_tile: 27 passed``; frozen, macros, antenna, rebuilt, levels, faults and
  record had nothing to judge (r13_tile_signoff_report.txt).
* ``SIGNOFF PASS cem_top: 29 passed``; frozen, antenna, rebuilt, faults and record had nothing to
  judge. ``levels`` found the tile's passing run on the same GDS and RTL, and ``goals`` passed the
  die area of 89,260 um2 against 89,300 (r13_top_signoff_report.txt).

Earlier runs on the way, each of the whole sign-off, failed as follows and were fixed:

.. list-table::
   :header-rows: 1

   * - Level
     - Report line
     - Cause and fix
   * - tile
     - ``fail cell_area_um2: 4908.2, recorded as 5079.9``, ``fail power_mw: 23.553, recorded as 10.095``
     - the recorded figures were those of r06; this run records them
   * - tile
     - hold +6.6 ps at FF on ``nbr_hi_data`` to ``u_input.hi_word`` (10 hold cells on each bit, the register 22 ps after the reference)
     - the tile's port registers get taps at the mean (r12); the ECO stage then padded what kept under 10 ps. Sign-off hold is now +12.6 ps
   * - top
     - ``fail port_skew/func/SS/clk_core: 0.054002 ns (at most 0.04705)``, lane 7's input registers
     - the taps aimed 10 ps ahead of the mean at placement; they aim at the mean now (26.8 ps)
   * - top
     - ``fail drop/VDD: 2.0227 % (at most 2), 14.2 mV at u_hist_0.u_macro``
     - twice as many M6 straps over the history regfiles (1.60 %)
   * - top
     - ``fail pending/die_area_um2: nothing fails under the pending row``
     - the row was removed

.. list-table::
   :header-rows: 1

   * - Figure
     - cem_tile
     - cem_top
   * - setup slack, worst of every mode and corner
     - +21.0 ps
     - +138.5 ps
   * - hold slack
     - +12.6 ps
     - +10.1 ps
   * - clock latency, clock skew, port skew
     - 229.7, 42.7, 25.3 ps
     - 464.2, 47.3, 26.8 ps
   * - power over the full-load window (6,214 to 7,156 ns)
     - 23.62 mW, lane 3
     - 278.1 mW, 268.2 of it in the tiles and memories
   * - static IR drop
     - 0.52 %, 3.6 mV (limit 1.0 %)
     - 1.60 %, 11.2 mV (limit 2.0 %)
   * - die, cell area
     - 125.928 x 63.720 um, 4,950.0 um2
     - 173.448 x 514.620 um (89,260 um2), 2,134.4 um2 of the top's own cells
   * - mutants
     - passed; survivors 8, 108 and 116
     - passed; survivors 11, 13, 92 and 95

The project's own checks on the final netlists all passed (``make -k checks``): scan shift through
the 4 tile chains and 34 top chains, the four-state reset, latency of 7 on every lane, power (full
load 193.62 mW, idle 12.1 %, partial load 34.0 %), 97.89 % of 37,421 flops behind clock gates, no
SLVT cell among 277,112, tile utilization 63.3 % and strip 44.1 %, and flat timing with both levels'
parasitics (func: +21.0 ps setup at SS, +10.1 ps hold at FF; shift: +334.3 ps and +10.1 ps).

The five paths of least slack per check, mode and corner at each level are in
r13_worst_paths.txt, written by ``scripts/worst_paths.py`` from the runs' timing reports. At the
tile the setup paths are the carry-save trees into the sum registers (about 850 ps of logic over
22 to 25 cells), and the hold paths are the neighbour inputs into their word registers. At the top
the setup path of least slack is a profile memory's read into a feeder gate's enable (640 ps), then
the symbol inputs with their 420 ps budget, and hold is set by input registers into the config
block and by the symbol inputs.

Not checked here: the figures that rest on the memories' typical-only views (their paths, their
power and the drop they cause) are estimates. The hold slack of the top, +10.1 ps, is the margin
that the flow's routed repair and the ECO stage keep, and flat timing reads the same.
