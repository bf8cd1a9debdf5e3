r02: first placement of the tile
================================

``make tile-place`` took the MAIN_TAPS = 10 netlist of r01 through the floorplan, the scan flop
swap, global placement, stitching of four scan chains by location, repair and detailed placement.
The whole flow ran in under 20 s on 4 threads. Figures are from build/cem_tile/reports/placed_summary.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 125.496 x 63.720 um
   * - core
     - 124.416 x 62.640 um
   * - placed cells (taps aside)
     - 29,559
   * - cell area
     - 4,693.7 um2
   * - utilization
     - 60.2% (60.7% with taps), from 58.0% at the floorplan
   * - setup slack, ideal clock
     - +8.3 ps, TNS 0
   * - hold slack, ideal clock
     - -8.8 ps, not repaired at this stage

The core was sized at 58% with every flop counted as its scan twin, which makes the tile 63.72 um
tall rather than the planned 61 um. The worst setup path runs from a carried per-tap flag at edge 3
(``u_control.tap_live[5]``) through a buffer with fan-out 18, the term isolation gates and six full
adders into the tree register of slice 21 at edge 4, arriving at 851.9 ps against 860.2 ps.

The placed netlist was proved equal to the RTL by the equivalence checker with scan_en held at 0 and
the scan outputs removed on both sides (``make tile-equiv-placed``). The early sign-off
(``signoff run signoff/cem_tile.toml --early build/cem_tile/placed.def``) passed lock, placement
(taps), constrained, exceptions and sdc.

Not done at this stage: clock tree, hold repair, the fast corner and shift-mode timing.
