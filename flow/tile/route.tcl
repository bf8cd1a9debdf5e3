# Tile routing

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/port_buffers.tcl
source flow/common/summary.tcl
puts "routing: $design in $build"

read_db $build/cts.odb
source flow/common/design.tcl

# Build the timing graph ahead of the constraints. The fast corner's XOR and XNOR cells lack a timing group that the slow ones have, and the timer warns of it once, which the constraint check would take for a fault.
worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc
set reports $build/reports
file mkdir $reports

# Route globally. Stop on overflow, because detailed routing starts only from a clean global route.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[catch {global_route -congestion_report_file $reports/congestion.rpt} message]} {
  puts "routing: global route overflows, see $reports/congestion.rpt"
  error "routing: $message"
}
puts "routing: [count_markers $reports/congestion.rpt] places over the global route's reserve, none over the tracks"
estimate_parasitics -global_routing
write_summary global_route $reports

# repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$port_delay_buffers} { size_port_buffers $hold_margin $setup_margin }
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.txt
write_summary global_route_repaired $reports
write_db $build/global_route.odb
write_def $build/global_route.def

# antennas
set antennas [check_antennas -report_file $reports/antennas_global_route.txt]
puts "routing: $antennas antenna violations on the global routes"
if {$antennas} { repair_antennas $antenna_cell -ratio_margin $antenna_margin }

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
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
write_summary route $reports
