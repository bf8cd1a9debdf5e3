r09: the top's whole sign-off passes
====================================

After the fixes of r08 (crossings listed, the grid fed over 16 M9 pin shapes, the port registers
balanced, the tile's views written without derates, the chains ended on reset flops),
``signoff run signoff/cem_top.toml -j 4 --record`` ran every check on the rebuilt top. The verdict
was ``SIGNOFF PASS cem_top: 29 passed``; frozen, antenna, rebuilt, faults and record had nothing to
judge. The check ``levels`` found the tile's own passing run (r06) on the same GDS and RTL, so both
levels are signed off. The report's lines are in r09_top_signoff_report.txt and its figures in
signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (worst of every mode and corner)
     - +133.6 ps
   * - hold slack
     - +16.1 ps
   * - clock skew, port skew
     - 40.2 ps, 11.9 ps
   * - static IR drop
     - 1.69% against 2.0%, with 160.0 mW of macro power (the tiles' own runs and the memories)
   * - power, full-load workload
     - 169.3 mW
   * - cells over all levels
     - 228,307
   * - DRC, LVS, routing
     - passed
   * - coverage
     - 100% of lines, 98.98% of branches
   * - mutants
     - passed; survivors 11, 13, 92 and 95

The figures that rest on the memories' typical-only views (their paths, their power and the drop
they cause) are estimates. The four surviving mutants are reset terms in the enables of gated
registers. A reading of the RTL finds that none changes an output: the value left behind a closed
gate is either masked by its cleared valid bit or reloaded before any lane reads it, and the history
pointer's restart only shifts every address by a constant while the swept entries are all zero. No
proof was run, so they stay listed as survivors.
