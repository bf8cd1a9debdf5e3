# Top routing

# Route globally and repair setup on the global routes, in this session.
source flow/top/global_route.tcl
puts "routing: $design in $build"

# antennas
set antennas [check_antennas -report_file $reports/antennas_global_route.txt]
puts "routing: $antennas antenna violations on the global routes"
if {$antennas} { repair_antennas $antenna_cell -ratio_margin $antenna_margin }

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Balance the tiles' clocks again and repair hold, both on the extracted wires, then route the change. The new nets stay
# unextracted while the tiles are balanced, which leaves out only the wire from each delay buffer to its tile's pin.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "routing: worst hold slack %.1f ps slow, %.1f ps fast, before the hold repair" [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
global_route -start_incremental
source flow/top/tile_clocks.tcl
balance_tile_clocks {}
if {$port_delay_buffers} { size_port_buffers $routed_hold_margin $setup_margin $port_delay_keep_slowest }
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Stop on any marker of the router's checker, antenna violation or open wire.
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set violations [count_markers $reports/route_drc_check.rpt]
set antennas [check_antennas -report_file $reports/antennas_route.txt]
set faults [check_wiring]
puts "routing: $violations router violations, $antennas antenna violations, $faults wiring faults"
if {$violations || $antennas || $faults} { error "routing: the detailed route is not clean, see $reports/route_drc_check.rpt" }
check_supplies
check_constraints

write_db $build/route.odb
write_def $build/route.def
puts "routing: wrote $build/route.odb"

# timing on extracted wires, after the database is written
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/route_limits.txt
write_summary route $reports
