# Top global route

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/port_buffers.tcl
source flow/common/summary.tcl
puts "global route: $design in $build"

# Read the macros' views at both corners. The memories have a typical view alone, which serves both.
foreach corner {slow fast} {
  foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  read_liberty -corner $corner [dict get $tile_libs $corner]
}

read_db $build/cts.odb
source flow/common/design.tcl

# Build the timing graph ahead of the constraints, because the tied neighbour inputs of tiles 0 and 7 warn at the first update.
worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc
set reports $build/reports
file mkdir $reports

# Route globally on M2 to M7, over the tiles on M7 alone. Stop on overflow, because detailed routing starts only from a clean global route.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[catch {global_route -congestion_report_file $reports/congestion.rpt} message]} {
  puts "global route: overflows, see $reports/congestion.rpt"
  error "global route: $message"
}
puts "global route: [count_markers $reports/congestion.rpt] places over the global route's reserve, none over the tracks"
estimate_parasitics -global_routing
write_summary global_route $reports

# Repair setup alone on the global routes. A second repair_design here buffers every net into or over the tiles against crosstalk,
# which no limit asks for and which nearly doubled the top's cells. Hold waits for the extracted wires: this estimate puts the top's
# registers about 15 ps late against the tiles, which padded the code outputs by thousands of buffers or left them 3 ps short.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.txt
write_summary global_route_repaired $reports
write_db $build/global_route.odb
write_def $build/global_route.def

