r01: first synthesis of the tile and the choice of MAIN_TAPS
=============================================================

The tile was synthesized with the project's synthesis script (tools/) at the slow corner, RVT and LVT
cells, registers kept, against constraints/cem_tile.func.sdc, once for each value of MAIN_TAPS below.
Each run changed only MAIN_TAPS in a scratch copy of the RTL. Counts are from the synthesis report
(results.txt), before scan flops, port buffers and repair.

.. list-table::
   :header-rows: 1

   * - MAIN_TAPS
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack, ideal (ps)
   * - 8
     - 25,673
     - 4,109
     - 3,891.5
     - -60.5
   * - 10
     - 27,534
     - 4,299
     - 4,200.3
     - -65.9
   * - 11
     - 28,644
     - 4,394
     - 4,362.5
     - -52.9
   * - 14
     - 31,506
     - 4,704
     - 4,829.9
     - -72.9

MAIN_TAPS stays at 10, the value nearest the planned 27,000 cells (534 over, against 1,110 over at
11). Each extra tap costs about 1,100 cells and 95 registers.

Cells by kind at MAIN_TAPS = 10, from ``make tile-synth`` (build/cem_tile/reports/synth_counts.txt,
which also counts tie cells):

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
   * - all cells
     - 27,569
   * - flops
     - 4,299
   * - clock gates
     - 84
   * - full adders
     - 4,845
   * - buffers and inverters
     - 4,120
   * - other logic
     - 14,221

The cells are 94.5% RVT and 5.5% LVT, with no SLVT. 98.1% of the flops are behind one of the 84
clock gates, all of which are instantiated in the RTL.

The negative slack is the synthesis estimate before any buffering, and is all on the FEXT offset
select, whose flag register drives 83 loads. It is cleared by repair in placement (r02).
