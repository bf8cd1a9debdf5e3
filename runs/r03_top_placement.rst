r03: first placement of the top
===============================

``make top-place`` synthesized ``cem_top`` with the tile's slow timing view and the memories as
black boxes, then built the floorplan of flow/top/, placed the eight tiles and twelve memories,
swapped the top's flops to scan flops, placed the top's own logic, stitched its two chains by clock
domain and repaired the design. Slacks are with ideal clocks at the slow corner. Figures are from
build/cem_top/reports/synth_counts.txt and placed_summary.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells in synthesis (macros aside)
     - 7,838, of which 3,013 flops and 71 clock gates
   * - die
     - 168.264 x 542.970 um
   * - placed top cells
     - 15,335, of which 9,767 buffers and inverters (2,093 port buffers)
   * - strip utilization, memories and taps counted
     - 47.1% placed (44.9% at the floorplan)
   * - setup slack
     - +119.3 ps, TNS 0
   * - hold slack
     - +46.7 ps (``sym_data[237]`` into its input register)
   * - scan chains
     - chain 32, 2,736 core flops; chain 33, 277 ring flops

The die is taller than the planned 530 um because the tile came out 63.72 um tall (r02). The
north and south margins were cut to the memories' 0.54 um halo, which gives 542.97 um. The strip
is set by the profile SRAM's 33.25 um width and its halo, not by area, so its utilization stays
below the 52% starting figure.

The worst path runs from the core's transfer state through the response-select decode and a
buffer tree of 256 loads into ``u_config.transfer_data``. Registering the one-hot source select a
cycle earlier would add margin if the tree or routing eats into it. Some feeder registers sit up
to 91 um from their tile (``u_tile_4``) although the mean distance is 2 to 8 um.

The early sign-off of the top on this DEF passed lock, placement (taps), constrained, exceptions
and sdc, and the floorplan check passed all seven items (``make top-ci``).
