r08: the top through its clock tree, routing and sign-off
=========================================================

``make top-final`` took the placed top (r03) through the clock tree, repair at both corners,
routing up to M7, fill and a GDS merged with the tile's GDS. The clk_core tree drives each tile's
clock pin early by that tile's own insertion delay, taken from its timing view, and clk_ring has a
tree of its own in the strip.

The first whole sign-off of the top (on the tile of r05) failed five checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - crossings
     - ``unlisted/func: 560 crossings with no [[crossing]] entry``
     - The ring's crossings were not listed. They are now, by scheme, in signoff/cem_top.toml.
   * - ir
     - ``drop/VDD 3.0487 % (at most 2), 21.3 mV at u_hist_0.u_macro``
     - The grid was fed over 8 M9 pin shapes only. With 16 the drop passed.
   * - clocks
     - ``port_skew/func/SS/clk_core 0.053929 ns (at most 0.04705)``, 51 of 408 port registers
     - The input port registers were spread over the tree; the tree stage now balances them.
   * - levels
     - ``cem_tile ... says FAIL, but changed since: rtl/cem_tile_output.sv``
     - The tile was rebuilt and signed off again (r06).
   * - record
     - no row for cem_top
     - To be recorded with the first passing run.

The run's power was 168.0 mW, of which 158.5 mW in macros: the eight tiles are loaded with their
own run's power, so the top's drop analysis includes the tiles' current.

A later run (``--only logic,layout,timing,decks,gatesim``) on the rebuilt tile passed 20 checks
and failed ``min_period/func/SS: -0.002545 ns, u_tile_0/clk_core``. The tile's timing view gave a
minimum period of 943.5 ps because it was written with the OCV derates in its constraints and
without the clock-reconvergence credit that the tile's own sign-off takes (+15.2 ps there). The
views are now written without derates, which the top applies itself (minimum period 879.4 ps).
The same rebuild ends each top scan chain on a flop that its reset clears (``u_config.ring_ack``,
``u_ring.ring_out``): the ring chain had ended on a data flop that no reset clears, and
``make check-reset-x`` found ``scan_out[33]`` unknown in 400 of 400 samples after reset.

The rebuilt top (build/cem_top/reports/final_summary.txt, extracted wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 178.632 x 542.970 um
   * - top cells in synthesis
     - 7,839 (1,238.5 um2), 3,013 flops
   * - placed top cells
     - 18,642, of which 406 clock buffers
   * - setup slack, slow / fast
     - +127.6 / +323.0 ps
   * - hold slack, slow / fast
     - +49.0 / +16.0 ps
   * - strip utilization, memories counted
     - 37.9% (``make check-utilization``)

The project's own checks on the final netlists of both levels all passed (``make checks``): scan
shift through all 4 tile chains and 34 top chains, the four-state reset simulation, latency of 7
cycles on every lane, 97.89% of 37,421 flops behind clock gates, no SLVT cell, and flat timing
across the hierarchy with the tiles' netlists and parasitics (func: +15.2 ps setup at SS, +12.6 ps
hold at FF; shift: +277.9 ps and +12.6 ps).
