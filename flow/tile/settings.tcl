# Tile layout settings

# design
set design cem_tile
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/cem_tile"}]
set sdc constraints/cem_tile.func.sdc

# floorplan
set utilization 0.58
set aspect 0.5

# Round the core width to 0.432 um, a whole number of sites (0.054) and of M4 and M5 tracks (0.048).
set width_step 0.432
set core_margin 0.54
set site asap7sc7p5t
set pin_layer M4
set signal_layers M2-M6
set clock_layers M4-M6

# Put taps 20 um apart in alternate rows and 40 um apart in the others, so that no cell is over 20 um from a tap of its well; the kit allows 30.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# Feed the M1 and M2 rails from M5 and M6 straps 5.4 um apart, 20 rows, with the M6 straps as the supply pins.
set rail_width 0.018
set strap_pitch 5.4
set m5_width 0.12
set m5_offset 0.3
set m6_width 0.288
set m6_offset 0.513

# scan
set scan_chains 4

# Walk each chain's band in columns 4 um wide, so that every hop between flops stays short.
set scan_column_width 4.0
set scan_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R

# Keep synchronizer flops off the chains' ends.
set scan_no_end {*sync*}

# Spread the cells to 66%, some points above the start, to leave room for repair and the clock tree.
set place_density 0.66

# Bound the clock tree's skew to 70 ps. The builder keeps 45 ps of it back for routing, so a bound of 30 ps left it no room, and it
# padded every branch to the gated depth in RVT buffers (526 buffers, 308 to 320 ps). With room it builds an LVT tree of 318 buffers,
# 235 to 255 ps and 19.7 ps of skew, which keeps the port registers well inside sign-off's 30 ps of the mean.
set clock_max_skew 70

# Clock the registers that take input ports 10 ps ahead of the registers' mean, within sign-off's 30 ps window of it.
set port_register_gates {u_input.u_own_gate u_input.u_lo_gate u_input.u_hi_gate u_input.u_history_gate u_coefficients.u_coef_gate u_control.u_next_gate}
set input_register_lead 10
set port_tap_buffer BUFx6f_ASAP7_75t_L

# Repair setup to the period and keep 15 ps of hold in hand at both corners, for extraction and for flat timing at the top.
set setup_margin 0
set hold_margin 15

# Keep a quarter of each routing layer's tracks free in the global route, as the kit's flow does.
set routing_adjustment 0.25

# The kit has no antenna rules and no diode cell, so these apply only if its technology LEF gets them.
set antenna_cell ""
set antenna_margin 30

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO
# Repair on extracted wires what misses setup or keeps under 10 ps of hold. Flat timing at the top reads a tile's hold a few ps
# worse than the tile alone does, and the sign-off extraction differs a little from the flow's.
set eco_setup_margin 0
set eco_hold_margin 10

# Release 1.2 and later: spare cells, scan order by clock arrival, port buffers as delay cells, and the release's own settings,
# which take over from those above.
set spare_cells 0
set scan_order_by_clock 0
set port_delay_buffers 0
set core_size {}
set hold_repair_options {}
set eco_limit_sizing 0
set clock_tree_options {}
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) ne ""} {
  source flow/tile/release_$::env(FLOW_RELEASE).tcl
}
