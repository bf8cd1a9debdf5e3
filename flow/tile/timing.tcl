# Tile timing at placement

source flow/tile/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
puts "timing: $design in $build, slow corner, ideal clock"

read_db $build/placed.odb
source flow/common/design.tcl
read_constraints $sdc
estimate_parasitics -placement

# paths
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/placed_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/placed_hold_paths.txt

# summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set tap_area 0.0
set flops 0
set gated 0
set gates 0
set adders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDF* $name]} {
    incr flops
    set clock_net [[$inst findITerm CLK] getNet]
    foreach driver [$clock_net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} { incr gated }
    }
  }
  if {[string match ICG* $name]} { incr gates }
  if {[regexp {^(FA|HA)} $name]} { incr adders }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/placed_summary.txt w]
foreach {label value} [list \
  die_um [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  core_um [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  cells $cells \
  flops $flops \
  clock_gates $gates \
  gated_flops_pct [format %.1f [expr {100.0 * $gated / max($flops, 1)}]] \
  adders $adders \
  cell_area_um2 [format %.1f $area] \
  utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
  utilization_with_taps_pct [format %.1f [expr {100.0 * ($area + $tap_area) / $core_area}]] \
  setup_slack_ps [format %.1f [worst_slack -max]] \
  setup_tns_ps [format %.1f [total_negative_slack -max]] \
  hold_slack_ps [format %.1f [worst_slack -min]]] {
  puts $summary "$label\t$value"
  puts "timing: $label $value"
}
close $summary
report_checks -path_delay max -fields {fanout} -digits 1
