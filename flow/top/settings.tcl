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
set tile_channel 4.5
set east_band 3.0
set edge_margin 4.86
set profile_column 5.0
set strip_grid 0.432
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
set m8_width 1.6
set m8_pitch 21.6
set m8_offset 5.0
set m9_width 1.6
set m9_pitch 21.6
set m9_offset 5.0

# placement
set place_density 0.60
