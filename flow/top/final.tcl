# Top fill and final views

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/summary.tcl
puts "final: $design in $build"

# Read the macros' views at both corners. The memories have a typical view alone, which serves both.
foreach corner {slow fast} {
  foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  read_liberty -corner $corner [dict get $tile_libs $corner]
}

read_db $build/eco.odb
source flow/common/design.tcl

# Build the timing graph ahead of the constraints, because the tied neighbour inputs of tiles 0 and 7 warn at the first update.
worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc
set reports $build/reports
set final $build/final
file mkdir $reports $final

# Fill every gap in the rows with plain fillers, which carry nothing but the rails.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Stop on any marker that the fill brought.
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [count_markers $reports/final_drc.rpt]
puts "final: $violations router violations after fill"
if {$violations} { error "final: fill broke the routing rules, see $reports/final_drc.rpt" }

write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
puts "final: wrote $final/$design.def"

# spare cells
if {$spare_cells} {
  source flow/common/spare_cells.tcl
  write_spare_list $final/spare_cells.txt
}

# timing on extracted wires, a report at each corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths_$scene.txt
  report_checks -path_delay min -scene $scene -group_path_count 20 -digits 1 > $reports/final_hold_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_limits.txt
write_summary final $reports

# Report the clock at each corner with the tiles' insertion delay added at their pins.
set clocks $reports/final_clocks.txt
file delete $clocks
foreach scene {slow fast} {
  report_clock_latency -include_internal_latency -scenes $scene -digits 1 >> $clocks
  report_clock_skew -include_internal_latency -scenes $scene -digits 1 >> $clocks
}
