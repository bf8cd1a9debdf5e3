# Tile ECO of release 1.1

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/summary.tcl
set start $::env(ECO_START)
puts "eco1: $design from $start into $build"

read_db $start
source flow/common/design.tcl

# Build the timing graph ahead of the constraints, for the fast corner's warning as in routing.
worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Return a net's pins as a sorted list of names.
proc pin_list {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

# Return the net on a register's D pin, by the register's name as synthesis wrote it.
proc register_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco1: no register $name" }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { error "eco1: $name has no net on D" }
  return $net
}

# timing of release 1.0 on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [dict create]
foreach scene {slow fast} {
  dict set before setup_slack_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
  dict set before hold_slack_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco1_before_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco1_before_hold_paths.txt

# Note every cell's master and place and every net's pins, to find what the patch changes.
set masters [dict create]
set places [dict create]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill
    continue
  }
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins [$net getName] [pin_list $net] }
}

# Take out fill, which the final stage puts back around the new cells.
remove_fillers
puts "eco1: removed $fill fill cells"
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Patch bit 0 of each code register at edge 6.
# Release 1.0 loads 1000_0000 where 1.1 loads 1000_0001, and no bypass or zero code has that pattern, so bit 0 takes
# the 1.0 bit 0 ORed with a match of the other seven 1.0 bits. The 1.0 cone stays as it is and three cells a code are added.
set low_zero [[ord::get_db] findMaster NOR3x1_ASAP7_75t_L]
set join [[ord::get_db] findMaster AO31x2_ASAP7_75t_L]
set added {}
for {set symbol 0} {$symbol < 25} {incr symbol} {
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend bits [register_input "u_output.code_low_6\[[expr {6 * $symbol + $bit}]\]\$_SDFF_PP0_"]
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend bits [register_input "u_output.code_high_6\[[expr {2 * $symbol + $bit}]\]\$_SDFF_PP0_"]
  }
  set target [$block findInst "u_output.code_low_6\[[expr {6 * $symbol}]\]\$_SDFF_PP0_"]
  lassign [$target getLocation] x y

  # Detect bits 6 to 1 low in two groups, then join them with bit 7 and the old bit 0.
  set prefix eco1_code_$symbol
  set zero_high [odb::dbNet_create $block ${prefix}_zero_high]
  set zero_low [odb::dbNet_create $block ${prefix}_zero_low]
  set bit0 [odb::dbNet_create $block ${prefix}_bit0]
  set high [odb::dbInst_create $block $low_zero ${prefix}_high]
  set low [odb::dbInst_create $block $low_zero ${prefix}_low]
  set or [odb::dbInst_create $block $join ${prefix}_join]
  foreach {inst pin net} [list \
      $high A [lindex $bits 6] $high B [lindex $bits 5] $high C [lindex $bits 4] $high Y $zero_high \
      $low A [lindex $bits 3] $low B [lindex $bits 2] $low C [lindex $bits 1] $low Y $zero_low \
      $or A1 [lindex $bits 7] $or A2 $zero_high $or A3 $zero_low $or B [lindex $bits 0] $or Y $bit0] {
    [$inst findITerm $pin] connect $net
  }
  set register_input [$target findITerm D]
  $register_input disconnect
  $register_input connect $bit0

  # Start the new cells on their register, for the legalizer to move into the nearest free sites.
  foreach inst [list $high $low $or] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
  }
}
global_connect
puts "eco1: [llength $added] cells added on 25 code registers"

# Legalize the new cells alone, with every cell of release 1.0 locked in place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

# Stop if a cell of release 1.0 moved, changed or went away.
set moved 0
set changed 0
dict for {name location} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco1: $name of release 1.0 is gone" }
  if {[$inst getLocation] ne $location} { incr moved }
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} { incr changed }
}
if {$moved || $changed} { error "eco1: $moved cells of release 1.0 moved and $changed changed master" }

# Destroy the wires of the nets whose pins changed, so that the router draws them anew.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins $name] && [dict get $pins $name] eq [pin_list $net]} continue
  if {[$net getSigType] eq "CLOCK"} { error "eco1: the patch changed clock net $name" }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $rerouted] nets to route"

# Note the clock nets' wire lengths. The router can move clock wires to make way.
set clock_lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { dict set clock_lengths [$net getName] [[$net getWire] getLength] }
}

# route the change
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set rewired 0
dict for {name length} $clock_lengths {
  if {[[[$block findNet $name] getWire] getLength] != $length} { incr rewired }
}
puts "eco1: the router changed the wire length of $rewired clock nets"

# Stop on any marker of the router's checker, antenna violation or open wire.
detailed_route -check_only -output_drc $reports/eco1_drc_check.rpt
set violations [count_markers $reports/eco1_drc_check.rpt]
set antennas [check_antennas -report_file $reports/antennas_eco1.txt]
set faults [check_wiring]
puts "eco1: $violations router violations, $antennas antenna violations, $faults wiring faults"
if {$violations || $antennas || $faults} { error "eco1: the detailed route is not clean, see $reports/eco1_drc_check.rpt" }
check_supplies
check_constraints

# timing of the patched tile on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [dict create]
foreach scene {slow fast} {
  dict set after setup_slack_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
  dict set after hold_slack_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -through [get_pins eco1_code_*_join/Y] -group_path_count 25 -fields {slew cap fanout} -digits 1 > $reports/eco1_patch_setup_paths.txt
report_checks -path_delay min -through [get_pins eco1_code_*_join/Y] -group_path_count 25 -digits 1 > $reports/eco1_patch_hold_paths.txt

# Write the patch and the figures before and after it.
set report [open $reports/eco1_patch.txt w]
puts $report "cells_added\t[llength $added]\ncells_moved\t$moved\ncells_resized\t$changed\nfill_removed\t$fill\nnets_rerouted\t[llength $rerouted]\nclock_nets_rewired\t$rewired"
puts $report "\nfigure\tbefore\tafter"
dict for {figure value} $before { puts $report "$figure\t$value\t[dict get $after $figure]" }
close $report
puts "eco1: setup slack [dict get $before setup_slack_slow_ps] -> [dict get $after setup_slack_slow_ps] ps,\
  hold slack [dict get $before hold_slack_fast_ps] -> [dict get $after hold_slack_fast_ps] ps at the fast corner"

# Repair on the extracted wires what misses a margin, and write the ECO database.
source flow/common/eco.tcl
