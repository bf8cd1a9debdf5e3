r12: clock trees, hold cells and power at full load
===================================================

The sign-off power of r06 and r09 was averaged over the whole ``+test=workload`` run, reset and
ring configuration included, and the tile's was taken on lane 0, which has no north neighbour.
Both levels now take power over the run's steady window (``[power]`` from ``load_start_ns`` to
``load_end_ns``, 6,214 to 7,156 ns), and the tile is measured on lane 3 (``designs/cem_tile.json``,
``dut.u_tile_3``). The static drop follows from that power.

The first measurement at full load was made on the signed-off layouts of r06 and r09 with
``--only power,ir`` (build/signoff/p_tile and p_top, 2026-12-23), the top with each tile loaded at
25.0 mW in a scratch copy of its configuration:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Static drop
     - Where
   * - tile, lane 3, steady window
     - 24.91 mW (10.09 over the whole run on lane 0 in r06)
     - 0.47 % (limit 1.0 %)
     - tile grid
   * - top, steady window
     - 290.55 mW, 279.27 of it in macros
     - 1.69 % (limit 2.0 %)
     - ``u_hist_7`` and ``u_hist_2``, in the regfiles' own grid; the tiles' pins stay at 0.692 V

The drop did not scale with the tiles' current, because its worst point is inside a history
regfile's grid, not on the path to the tiles. Both levels passed at full load before any change.

Clock tree of the tile
----------------------

The tile's tree had 526 buffers and 308 to 320 ps of insertion. A trace of the tree on the clock
tree database found every register at depth 7 or 8, the 84 ungated control flops included, behind
51 buffers of which 32 drive a single load, and the 1,167 flops behind one gate level behind 221
buffers. The builder reported that it kept 45 ps of the 30 ps skew bound back for routing
(``CTS-0911``), so it had no room and padded every branch to the depth of the gated filter
registers in the RVT buffer family. Trials on the placed tile (scratch, 2 threads each), before
repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Insertion (ps)
     - Skew (ps)
     - Setup / hold (ps)
   * - ``-max_skew 30`` (r06)
     - 526, RVT
     - 308 to 320
     - 12.3
     - -31.7 / -51.3
   * - ``-no_insertion_delay``
     - 286
     - 95 to 404
     - 308.2
     - -91.3 / -257.7
   * - ``-max_skew 30 -useful_skew 40``
     - 526, RVT
     - 308 to 320
     - 12.3
     - -31.7 / -51.3
   * - ``-max_skew 70``
     - 318, LVT
     - 235 to 255
     - 19.7
     - -26.0 / -50.1

A tree that ignores the gates' insertion leaves the gated registers 300 ps late, which timing
cannot take. With a bound above the builder's reserve, the tree is shallower, in the LVT family,
and still within 20 ps. The tile now builds it with ``clock_max_skew 70``; the sign-off's port
registers stay 25.3 ps from the mean (limit 30 ps at ASAP7).

Hold at the input registers
---------------------------

The top's final netlist of r09 held 4,093 hold cells. Traced forward to the first load that is not
a hold cell, 1,408 of them ended at the input port registers, 137 and 106 more at the AND and
inverter cells in front of them, 1,037 at the ``dac_code`` ports, 650 at the feeders and 296 in the
loader. The input registers sat behind leaf gates of the tree and arrived up to 55 ps after the
registers' mean, from which the ports' zero hold budget counts, and every repair used the smallest
buffers because the weak-size bar also kept out the kit's delay cells.

Each lane's input register gate is now fed through a tap buffer of its own from the level of the
tree nearest the registers' mean (``flow/common/clock_taps.tcl``), and hold repair alone may use
the HB delay cells. The tile's port registers (own, neighbour and history words, coefficients,
profile strobe) get the same taps. A first target of 10 ps ahead of the mean put lane 7 54 ps
ahead of the sign-off's mean after routing, over the 47 ps port window, so the target is the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r06, r09)
     - After (r13)
   * - tile clock buffers
     - 526
     - 324
   * - tile hold cells at the clock tree stage
     - 2,390
     - 1,325
   * - tile hold cells in the final netlist
     - not kept
     - 2,500, of which 2,462 delay cells
   * - tile cell area
     - 5,079.9 um2
     - 4,950.0 um2
   * - tile clock power, lane 3, steady window
     - 4.39 mW
     - 3.64 mW
   * - tile power, lane 3, steady window
     - 24.91 mW
     - 23.62 mW
   * - top hold cells in the final netlist
     - 4,093
     - 1,677, of which 1,635 delay cells
   * - of these, ending at the input registers
     - 1,408
     - 740
   * - ending at the ``dac_code`` ports
     - 1,037
     - 46
   * - top clock buffers
     - 403 at the tree stage
     - 374 at the tree stage

The tile's hold cells sit mostly on the operand delay lines (745), the slices (384), the output
stage (382) and the bypass stage (220), where gated branches of the tree meet with no logic
between registers. The ports take 399. These were not reduced further.

Power ratios
------------

``make checks`` on the final netlists of both levels, with both levels' sign-off parasitics of r13
(build/checks/power/power.txt, 2026-12-23), against the same check after r09:

.. list-table::
   :header-rows: 1

   * - Workload
     - Tiles (8), before / after
     - Top, before / after
     - Design, before / after
     - Ratio, before / after
   * - full load
     - 194.68 / 184.59 mW
     - 10.07 / 9.02 mW
     - 204.72 / 193.62 mW
     - 
   * - idle
     - 19.49 / 16.98 mW
     - 7.78 / 6.54 mW
     - 27.20 / 23.52 mW
     - 13.3 / 12.1 %
   * - partial load
     - 63.66 / 59.33 mW
     - 7.77 / 6.53 mW
     - 71.36 / 65.85 mW
     - 34.9 / 34.0 %

The before figures of the tiles and the top are those of r07 with the top's parasitics estimated
from placement, whose design totals differed from the r09 ones by 0.07 mW. Full load fell by
11.1 mW, idle by 3.7 mW and partial load by 5.5 mW, so the partial-load ratio now passes by a
saving, with 1.0 point in hand. The gating share is unchanged at 97.89 % (36,632 of 37,421 flops)
and no cell is SLVT (``make check-gating``, ``make check-vt``, r13).

Not done: the tile's hold cells on its operand delay lines were not reduced, and the idle power of
the top's own cells (6.54 mW, 72 % of its full-load power) was not broken down by cell.
