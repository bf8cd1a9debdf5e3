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

# Place once by wire length alone, to order the chains.
global_placement -density $place_density

# scan chains
source flow/top/scan_stitch.tcl

# Place the top's cells again by timing around the fixed tiles and memories, with the chains in.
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

# Spread the spare cells over the strip's rows alone, after the chains are stitched, so that no spare flop is on one.
if {$spare_cells} {
  source flow/common/spare_cells.tcl
  insert_spare_cells $spare_group $spare_clock $spare_pitch $spare_dense_pitch $spare_dense_cells $spare_flop_every $column_west
}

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
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/placed_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/placed_hold_paths.txt
puts [format "placement: worst setup slack %.1f ps, total %.1f ps, at the slow corner with ideal clocks" [worst_slack -max] [total_negative_slack -max]]

# Report how far the driver of each tile's symbol inputs stands from the tile's pin, to show whether the feeders sit beside their tiles.
set dbu [$block getDbUnitsPerMicron]
set feeders [open $reports/placed_feeders.txt w]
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

# Count the top's cells, and report the strip's use: its cells, taps and memories over its area west of the tiles.
set strip_area 0.0
set strip_cells 0
set cells 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set standard [expr {![[$inst getMaster] isBlock] && $master ne $tap_cell}]
  if {$standard} {
    incr cells
    if {[string match SDF* $master]} { incr flops }
    if {[regexp {^(BUF|INV|HB)} $master]} { incr buffers }
  }
  set box [$inst getBBox]
  if {[$box xMax] > $column_west} continue
  set strip_area [expr {$strip_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  incr strip_cells $standard
}
set die [$block getDieArea]
set utilization [expr {100.0 * $strip_area * $dbu * $dbu / ($column_west - [$die xMin]) / [$die dy]}]
puts [format "placement: %d cells in the strip, which is %.1f%% full with the memories and taps" $strip_cells $utilization]

# summary
set summary [open $reports/placed_summary.txt w]
foreach {label value} [list \
  die_um [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  cells $cells \
  flops $flops \
  buffers_inverters $buffers \
  strip_utilization_pct [format %.1f $utilization] \
  setup_slack_ps [format %.1f [worst_slack -max]] \
  setup_tns_ps [format %.1f [total_negative_slack -max]] \
  hold_slack_ps [format %.1f [worst_slack -min]]] {
  puts $summary "$label\t$value"
}
close $summary

write_db $build/placed.odb
write_def $build/placed.def
puts "placement: wrote $build/placed.odb"
