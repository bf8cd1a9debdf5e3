r11: a narrower west strip for the top
======================================

The top of r08 is 178.632 x 542.970 um (96,992 um2), and the outline goal is at most 89,300 um2.
Only the west strip can shrink, because the tiles, the 3.0 um east band with the port buffers and
the stack are fixed by other needs. The strip is set by the profile SRAM (33.25 um), its 1.08 um
halo and the column of cells beside it. About 1,100 nets pass each inner profile SRAM at its
config side, so the column is where the outline is won or lost.

Two outlines were taken from the committed flow (floorplan, place, clock tree and the global route
stage) with 4 threads each, on 2026-12-23, with the synthesized netlist of build/cem_top and the
signed-off tile's views of r06. Both share these changes:

* The profile SRAMs of pairs 2 and 3 are turned R180, so that their pins still face east and
  their read data face north, toward u_config. Pairs 0 and 1 stay MY.
* u_config, u_ring and u_core_reset_sync are fenced (inclusive region) between the inner profile
  SRAMs, east of the regfiles, sized to their cells at 52%.
* A symbol port whose tile pin lies beside a profile SRAM is put on the nearest free track off
  that SRAM's span (halo included), within its tile's rows. This moved 136 ports in A and 152 in
  C'.
* The M5 straps over the profile SRAMs are 4.32 um apart instead of 2.16 um. The regfiles keep
  2.16 um.
* Where the column beside a profile SRAM is under 5 um, its rows are taken out (A only).
* Where the M7 pitch, which is set from the east band, puts no M7 pair over the regfiles, one
  more pair is centred on them (C' only). Without it the regfiles' grid was cut off from the rest.

.. list-table::
   :header-rows: 1

   * - Setting
     - A
     - C'
   * - ``tile_channel`` (channel, tile pitch)
     - 4.5 (4.590 um, 253 rows)
     - 0.54 (0.540 um, 238 rows)
   * - ``profile_column`` (strip)
     - 1.094 (35.424 um)
     - 10.166 (44.496 um)
   * - column with rows beside a profile SRAM
     - none
     - 9.11 um
   * - die
     - 164.376 x 542.970 um
     - 173.448 x 514.620 um
   * - area
     - 89,251 um2
     - 89,260 um2
   * - strip utilization, placed (floorplan check)
     - 52.3%
     - 43.4%

The die is one site (0.054 um) wider than strip, tiles and band add up to, because its width is
rounded up to whole sites.

Loader fences
-------------

Each pair's loader slice was first fenced at the config-side end of its SRAM, sized at 52%:
across the strip beyond the SRAM's halo in A, and in the column beside the SRAM in C'. In C' this
put the loaders' cells at the busiest cut of the inner SRAMs. The global route then used the
reserve at 4,742 gcell edges, detoured the clock nets through them (the latest register clock
went from 563 ps after the tree to 839 ps), and the slack before repair fell to -130.4 ps. The
repair added 3,149 cells and still ended at -13.6 ps. The same outline with the loaders fenced
across the strip, with no fences, and with the config fence alone gave:

.. list-table::
   :header-rows: 1

   * - C' variant (build folder)
     - Edges over the reserve (tracks)
     - Setup SS before / after repair
     - Hold SS / FF after repair
     - Cells before / after repair
   * - loaders in the column (build/strip_c_loaders)
     - 4,742 (6,719)
     - -130.4 / -13.6
     - +2.4 / -27.6
     - 15,589 / 18,738
   * - loaders across the strip (build/strip_c_band)
     - 2,366 (2,945)
     - -49.9 / +56.3
     - +0.2 / -14.4
     - 15,504 / 15,721
   * - no fences (build/strip_c_nofence)
     - 2,262 (2,923)
     - -83.9 / +45.7
     - -12.9 / -49.3
     - 15,457 / 15,520
   * - config fence alone (build/strip_c)
     - 1,625 (1,957)
     - -1.9 / +84.3
     - +2.3 / -20.6
     - 15,338 / 15,369

The loaders are therefore left to the timing-driven placer (``fenced_loaders`` is empty). The
config fence alone was run twice (build/strip_c_config, then build/strip_c from the committed
settings) with the same figures. In A the config fence alone was also tried
(build/strip_a_config), and it overflowed in the same place.

Results at the global route
---------------------------

The pass rule at the global route is no overflow, setup slack at SS above +50 ps after the
global route's repair, hold reported at SS and FF, and a buffer at every port. Hold is repaired
later, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (build/strip_a)
     - C' (build/strip_c)
     - r08 (build/cem_top)
   * - global route
     - overflow, stopped (GRT-0116)
     - no overflow
     - no overflow
   * - gcell edges over the reserve (tracks)
     - 7,820 tracks over 115%, 4 edges short of tracks
     - 1,625 (1,957), none over the tracks
     - 48 (48)
   * - setup SS, before / after repair
     - not reached (+141.0 after the tree)
     - -1.9 / +84.3
     - +65.4 / +65.4
   * - setup FF after repair
     - not reached (+317.7 after the tree)
     - +303.2
     - +305.5
   * - hold SS / FF after repair
     - not reached (+39.0 / +15.0 after the tree)
     - +2.3 / -20.6 (total -1,816 ps)
     - +15.1 / -0.5
   * - ports without a buffer of their own
     - not checked
     - 2 of 2,093, as in r08: clk_ring (tree root) and scan_out[33] (driven by an inverter)
     - 2 of 2,093
   * - pass
     - no
     - yes
     - 

Worst setup paths of C' after the repair (reports/global_route_setup_paths.txt):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - u_loader.gen_pair[2].u_slice.prof_data[25]
     - u_tile_5
     - +84.3
   * - u_loader.gen_pair[2].u_slice.prof_data[83]
     - u_tile_5
     - +88.0
   * - u_core_reset_sync.sync_rst_n
     - u_tile_7
     - +90.2
   * - u_loader.gen_pair[1].u_slice.prof_data[69]
     - u_tile_2
     - +92.0

With the loaders fenced in the column, the worst were ``u_config.transfer_data[152]`` to
``u_prof_0.u_macro`` (wd_in, -13.6 ps, launched 194 ps after the SRAM's clock),
``u_loader.gen_pair[0].u_slice.ring_read_valid`` to ``u_config.transfer_data[10]`` (-0.9 ps) and
``u_loader.gen_pair[1].u_slice.prof_data[62]`` to ``u_tile_2`` (+1.8 ps).

What limited A
--------------

A overflows over both inner profile SRAMs and at the edges of the config fence between them
(r11_strip_a_global_route.png). The router's own account, from build/strip_a/logs/global_route.log::

  [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 142% near (27.4, 316.9) um.
  [WARNING GRT-1285] 2293 nets must cross the edge of the area from (0.0, 225.7) to (35.9, 316.9) um, but at these
  settings the router counts 1899 tracks across it, so the route can't finish.

The area is the stretch between prof_2's north edge and prof_1's south edge, where u_config sits.
Every net from u_config to a profile SRAM, to the far pairs and to their tiles leaves it across
the config-side ends of the two inner SRAMs. With the config fence alone the figure was 2,269
nets on the same 1,899 tracks. The shortfall of 370 to 394 tracks (about 20%) is far more than the M5
straps over the SRAMs or the pin moves can give, and it comes from the 4.59 um stack, which
leaves only a 2.2 um gap between an SRAM and the tiles. No change within A's outline short of
fewer nets across that edge can close it, so no third attempt was run.

Detailed routing of C'
----------------------

build/strip_c was taken through the routing stage (flow/top/route.tcl). The first detailed route
went from 2,215 violations to none in five passes, and the route after the hold repair from 129
to none. From build/strip_c/reports/route_summary.txt and the route log:

.. list-table::
   :header-rows: 1

   * - Figure
     - C' (build/strip_c)
     - r08 (build/cem_top)
   * - router markers, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - cells, of which clock buffers
     - 16,072, 422
     - 18,642, 406
   * - wire length
     - 523,603 um
     - 549,621 um
   * - setup SS / FF
     - +119.2 / +318.4 ps
     - +127.6 / +323.0 ps
   * - hold SS / FF
     - +32.7 / +13.6 ps
     - +49.0 / +16.0 ps
   * - slew, load and fan-out violations
     - none (reports/route_limits.txt is empty)
     - none

The worst setup path is ``u_tile_6`` to ``dac_code[1327]`` (+119.2 ps, SS), and the worst hold
path is ``u_config.transfer_data[227]`` to ``u_config.transfer_data[41]`` (+13.6 ps, FF). Hold
before the repair on extracted wires was +31.7 ps at SS and +3.4 ps at FF.

The floorplan check (``scripts/check_floorplan.tcl`` with CHECK_LEVEL=top on
build/strip_c/placed.def) passed all 7 items. It reports channels of 0.504 to 0.552 um, sym_* and
dac_* within 0.270 um of their tiles' rows, and 12 memories (10 MY, 2 R180) with every pin facing
east. Its target text still reads "(MY)".

Run times
---------

Wall time of each stage, 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - A (build/strip_a)
     - C' (build/strip_c)
   * - floorplan
     - 5 s
     - 4 s
   * - placement
     - 15 s
     - 13 s
   * - clock tree
     - 16 s
     - 9 s
   * - global route
     - 21 s (stopped on overflow)
     - 17 s
   * - routing
     - 
     - 59 s

Choice
------

C' is the committed outline: ``tile_channel 0.54``, ``profile_column 10.166``, the config fence
alone, R180 on prof_2 and prof_3, the symbol ports off the profile SRAMs' spans and the M5 straps
at 4.32 um over them. The die of 173.448 x 514.620 um (89,260 um2) is within the goal, every port
keeps its buffer, and the routed top keeps +119.2 ps of setup at SS.

Pictures: r11_strip_a_global_route.png, r11_strip_c_loaders_global_route.png and
r11_strip_c_global_route.png mark each gcell over the reserve from reports/congestion.rpt (the
report written after the repair's incremental route; for A the one that stopped), yellow at one
track over and red at ten or more, over the macros' outlines. r11_strip_c_routed.png is the
routed C' from build/strip_c/route.def.

Not run or still open:

* The ECO and final stages and sign-off on C'. IR drop with the wider M5 spacing over the profile
  SRAMs and the added M7 pair over the regfiles is unchecked.
* The stack, die and strip figures of the specification ("Stack and die") and of the
  integration guide are r08's and do not match this outline.
* The router warns that switching neighbours could put 85 tile inputs (prof_data, worst
  ``u_tile_2/prof_data[94]`` at 317 ps) over their slew limit, against 19 in r08. No limit asks
  for this, and sign-off's electrical group has not been run on C'.
* The tile pin order that would keep the tile pins off each profile SRAM's span needs a tile
  rebuild and was not tried.
