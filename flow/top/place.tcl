# Top placement

source flow/top/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
puts "placement: $design in $build"

# views and floorplan
foreach master $memory_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_liberty $tile_lib
read_db $build/floorplan.odb
source flow/common/design.tcl
read_constraints $sdc

# Place the top's cells by timing around the fixed tiles and memories.
global_placement -timing_driven -density $place_density

# Pull back to the strip every cell that global placement left over the column of tiles, which has no rows, so that legalization finds it a site beside its tile and not across the die.
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles [list [$inst getName] $inst] }
}
set tiles [lmap item [lsort -dictionary -index 0 $tiles] { lindex $item 1 }]
set column_west [tcl::mathfunc::min {*}[lmap inst $tiles { [$inst getBBox] xMin }]]
set column_east [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] xMax }]]
set pulled 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $column_west || [$box xMin] >= $column_east} continue
  $inst setLocation [expr {$column_west - [$box dx]}] [$box yMin]
  incr pulled
}
puts "placement: $pulled cells pulled back from the column of tiles"

# Give every port a buffer of its own, then mend slew, load and fan-out.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Mend setup at the slow corner with ideal clocks.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# checks
check_scan_flops
check_macros
check_supplies
check_constraints

# slow-corner timing
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold_paths.txt
puts [format "placement: worst setup slack %.1f ps, total %.1f ps, at the slow corner with ideal clocks" [worst_slack -max] [total_negative_slack -max]]

# Report how far the driver of each tile's symbol inputs stands from the tile's pin, to show whether the feeders sit beside their tiles.
set dbu [$block getDbUnitsPerMicron]
set feeders [open $reports/place_feeders.txt w]
puts $feeders "tile pins mean_um max_um"
foreach inst $tiles {
  set distances {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^(sym|nbr_lo|nbr_hi)_} [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[$driver getInst] getLocation] x y
    lappend distances [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
  }
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  set line [format "%s %d %.1f %.1f" [$inst getName] [llength $distances] $mean [tcl::mathfunc::max {*}$distances]]
  puts $feeders $line
  puts "placement: feeders of $line"
}
close $feeders

# Report the strip's use: the top's cells, taps and memories over its area west of the tiles.
set strip_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $column_west} continue
  set strip_area [expr {$strip_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_cell} { incr cells }
}
set die [$block getDieArea]
set utilization [expr {100.0 * $strip_area * $dbu * $dbu / ($column_west - [$die xMin]) / [$die dy]}]
puts [format "placement: %d cells in the strip, which is %.1f%% full with the memories and taps" $cells $utilization]

write_db $build/place.odb
write_def $build/place.def
puts "placement: wrote $build/place.odb"
