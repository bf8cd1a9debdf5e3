# Top ECO of release 1.1

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/summary.tcl
set start $::env(ECO_START)
puts "eco1: $design from $start with the tile of $tile_build into $build"

# Read the macros' views at both corners, the tile's from the patched tile.
foreach corner {slow fast} {
  foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  read_liberty -corner $corner [dict get $tile_libs $corner]
}

read_db $start
source flow/common/design.tcl

# Build the timing graph ahead of the constraints, because the tied neighbour inputs of tiles 0 and 7 warn at the first update.
worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc
set reports $build/reports
set final $build/final
file mkdir $reports $final

# Stop if the patched tile's abstract differs from the one that release 1.0 placed, since the top keeps every pin and wire.
set stream [open $tile_lef]
set abstract [read $stream]
close $stream
set stream [open $::env(ECO_START_TILE_LEF)]
set start_abstract [read $stream]
close $stream
if {$abstract ne $start_abstract} { error "eco1: the tile's abstract $tile_lef differs from $::env(ECO_START_TILE_LEF)" }
puts "eco1: the tile's abstract is unchanged"

# Time the top with the patched tile's views on extracted wires.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco1_setup_paths_$scene.txt
  report_checks -path_delay min -scene $scene -group_path_count 20 -digits 1 > $reports/eco1_hold_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/eco1_limits.txt
write_summary eco1 $reports

# Keep the top as release 1.0 routed it. A miss here needs a change at the top, which this stage does not make.
set setup [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene fast])}]
set hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco1: setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps, $violators limit violators"
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $violators} {
  error "eco1: the top misses a margin with the patched tile, see $reports/eco1_setup_paths_slow.txt"
}

write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
puts "eco1: wrote $final/$design.def unchanged"
