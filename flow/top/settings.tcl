# Top layout settings

# design
set design cem_top
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/cem_top"}]
set sdc constraints/cem_top.func.sdc
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/cem_tile"}]
set tile_lef $tile_build/views/cem_tile.lef
set tile_lib $tile_build/views/cem_tile_slow.lib
set tile_master cem_tile
set memory_masters {fakeram7_64x256 fakeregfile_64x64}
set lanes 8

# floorplan
set site asap7sc7p5t
set strip_utilization 0.52
set east_band 3.0
set strip_grid 0.432

# Stack the 63.72 um tiles 238 rows apart (channels of 0.54 um) with a halo to the die's edges: 8 x 63.72 + 7 x 0.54 + 2 x 0.54 = 514.62 um tall.
# The profile SRAM, its halo and a 10.166 um column set the strip at 44.496 um. With the 125.928 um tile the die is 173.448 um wide (89,260 um2).
# The taller stack of 4.59 um channels leaves a column of 1.1 um within the same area, and the nets that pass each inner SRAM no longer fit beside it.
set tile_channel 0.54
set profile_column 10.166
set edge_margin 0.54

# Leave no rows beside a profile SRAM whose column is narrower than this.
set narrowest_column 5.0

# Turn the profile SRAMs of pairs 2 and 3 by R180, which faces their pins east and their read data north toward the config block.
set profile_orientations {MY MY R180 R180}

# Fence the config block, the ring and the core reset synchronizer between the inner profile SRAMs, at the strip's starting utilization.
# The loaders of the pairs in fenced_loaders are fenced at the config side of their SRAM. Fenced beside the inner SRAMs, they crowded
# the busiest cut, and the global route's setup slack fell from +84 to -14 ps, so the placer takes them.
set fence_utilization 0.52
set config_fence {u_config u_ring u_core_reset_sync}
set fenced_loaders {}

# layers
set signal_layers M2-M7
set clock_layers M4-M7

# keep-outs around tiles and memories: east-west and north-south
set halo_x 1.08
set halo_y 0.54

# pins
set pin_layer M4
set pin_layer_over_macros M6

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 10.8

# Space the M8 and M9 straps 10.8 um apart, as on M7. At 21.6 um each regfile, fed by the one M7 pair over it, dropped 3.05%.
set m8_width 1.6
set m8_pitch 10.8
set m8_offset 5.0
set m9_width 1.6
set m9_pitch 10.8
set m9_offset 5.0

# placement
set place_density 0.60

# scan chains by clock
set scan_domains {clk_core 32 clk_ring 33}

# Walk each chain in east-west bands 4 um tall, so that every hop between flops stays short.
set scan_band_height 4.0
set scan_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R

# End each chain on a flop that its domain's reset clears: the core's acknowledge and the ring's output register.
set scan_chain_end [dict create clk_core {u_config.ring_ack*} clk_ring {u_ring.ring_out*}]

# timing views of the tile at each corner
set tile_libs [dict create slow $tile_build/views/cem_tile_slow.lib fast $tile_build/views/cem_tile_fast.lib]

# Bound the clock tree's skew to 70 ps, above the 45 ps that the builder keeps back for routing. The input port registers are put
# near the mean arrival by their own taps, and the tree then needs 44 fewer buffers and 150 fewer hold cells than at 30 ps.
set clock_max_skew 70

# Drive each memory's clock pins, 25 to 50 fF, through a buffer of its own.
set memory_clock_buffer BUFx6f_ASAP7_75t_R

# Clock the memories about 60 ps ahead of the registers at the slow corner, for the 50 ps of hold that their inputs need.
# Their read data have their typical clock-to-output at every corner, so a larger lead fails hold on them at the slow one.
set memory_clock_lead 60

# Clock the input port registers at the registers' mean. Aimed 10 ps ahead at placement, lane 7's registers came out 54 ps ahead
# of sign-off's mean after routing, over its 47 ps window, because the tree's levels lie 20 to 40 ps apart.
set input_register_lead 0

# Delay a tile's clock by buffers while its hold slack in exceeds that out by 20 ps, with at most eight of them.
set tile_clock_buffer BUFx4_ASAP7_75t_R
set tile_clock_balance 20
set tile_clock_delays 8

# root of the scan enable tree
set scan_root_buffer BUFx12f_ASAP7_75t_R

# Repair setup to the period and keep 15 ps of hold in hand at both corners after the tree, for routing.
# Keep 10 ps once routed, for the sign-off timer's own extraction and its own choice of the register at the mean arrival.
set setup_margin 0
set hold_margin 15
set routed_hold_margin 10

# Keep a quarter of each routing layer's tracks free in the global route.
set routing_adjustment 0.25

# The kit has no antenna rules and no diode cell, so these apply only if its technology LEF gets them.
set antenna_cell ""
set antenna_margin 30

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO
# Repair on extracted wires what misses setup or keeps under the routed hold margin.
set eco_setup_margin 0
set eco_hold_margin $routed_hold_margin

# Release 1.2 and later: spare cells, scan order by clock arrival, port buffers as delay cells, and the release's own settings,
# which take over from those above.
set spare_cells 0
set scan_order_by_clock 0
set port_delay_buffers 0
set port_delay_keep_slowest 0
set hold_repair_options {}
set eco_limit_sizing 0
set clock_tree_options {}
set input_register_window {}
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) ne ""} {
  source flow/top/release_$::env(FLOW_RELEASE).tcl
}
