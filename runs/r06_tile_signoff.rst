r06: the tile's whole sign-off passes
=====================================

After the reset fix of the code registers and the two power changes of r07, ``make tile-final``
rebuilt the tile and ``signoff run signoff/cem_tile.toml -j 4 --record`` ran every check on it. The
verdict was ``SIGNOFF PASS cem_tile: 26 passed``; frozen, macros, antenna, rebuilt, levels, goals,
faults and record had nothing to judge. The report's lines are in r06_tile_signoff_report.txt and
its figures in signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (worst of every mode and corner)
     - +15.2 ps
   * - hold slack
     - +12.6 ps
   * - synthesized cells
     - 27,565
   * - cell area
     - 5,079.9 um2 in a 7,820.5 um2 core
   * - power, full-load workload
     - 10.09 mW
   * - IR drop
     - within 1.0% (passed)
   * - DRC, LVS, routing
     - passed; 19,445 markers in 11 rules that stock blocks also break
   * - mutants
     - passed; survivors 8, 103, 108 and 116 are listed in the report
   * - coverage
     - passed

Four mutants survived within the bars. They are open and need better tests.
