r07: idle and partial-load power
================================

``make check-power`` simulates the bench's workload, idle and partial runs on the final netlists
of both levels, records activity over each run's steady window (``load_start_ns`` to
``load_end_ns``) and sums standard-cell power at the typical corner, macros aside.

The first measurement, on the tile of r05 with the sign-off parasitics of both levels, missed both
ratios:

.. list-table::
   :header-rows: 1

   * - Workload
     - Tiles (8)
     - Top
     - Design
     - Ratio
   * - full load
     - 183.26 mW
     - 10.03 mW
     - 193.29 mW
     - 
   * - idle
     - 24.32 mW
     - 7.83 mW
     - 32.15 mW
     - 16.6% (target 15%)
   * - partial load
     - 62.19 mW
     - 7.82 mW
     - 70.01 mW
     - 36.2% (target 35%)

A breakdown of one bypassed tile (3.04 mW) found 0.61 mW in the clock pins of the output
registers, of which 0.39 mW in the 300 flops of code bits 5 to 0, which never change in bypass
(every mapped code is -96, -32, +32 or +96), and 0.22 mW in the clock buffers that feed only the 70
filter-section gates, which are closed in bypass. Two changes followed in the tile's RTL: the low six
bits of each code got gates of their own, and one gate was put above the filter-section gates.

With the rebuilt tile, and parasitics estimated from placement at both levels (the top had not been
rebuilt on the new tile, so its netlist is the earlier one):

.. list-table::
   :header-rows: 1

   * - Workload
     - Tiles (8)
     - Design
     - Ratio
   * - full load
     - 196.02 mW
     - 205.77 mW
     - 
   * - idle
     - 19.72 mW
     - 27.30 mW
     - 13.3%
   * - partial load
     - 64.25 mW
     - 71.81 mW
     - 34.9%

Idle is now well inside its target. Partial load passes by 0.1 point, and not by a saving: a
filtering tile's power rose from 23.76 to 25.13 mW at full load and from 12.67 to 13.61 mW in
partial load, because the tree builder balances every branch to the deeper path through two gates
(526 clock buffers against 334, latency 259 to 336 ps against 174 to 235 ps). The ratio improved
because full load grew more than partial load. This is open: the tree should not pad the ungated
branches, and the top's 5,483 hold buffers (3,575 of them in chains on the symbol input registers'
D pins, 0.85 mW in every workload) are the next saving. Both ratios are to be measured again on the
final top with sign-off parasitics.

``make checks`` on the final netlists of both levels after the top was rebuilt on the new tile
(r08), with the tile's sign-off parasitics (r06) and the top's estimated from placement, gave
(build/checks/power/power.txt):

.. list-table::
   :header-rows: 1

   * - Workload
     - Tiles (8)
     - Top
     - Design
     - Ratio
   * - full load
     - 194.68 mW
     - 10.07 mW
     - 204.75 mW
     - 
   * - idle
     - 19.49 mW
     - 7.78 mW
     - 27.27 mW
     - 13.3%
   * - partial load
     - 63.66 mW
     - 7.77 mW
     - 71.43 mW
     - 34.9%

The same check after the top's sign-off (r09), with both levels' sign-off parasitics, gave full load
204.72 mW, idle 27.20 mW (13.3%) and partial load 71.36 mW (34.9%).
