# Top ECO of release 1.3

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/summary.tcl
set start $::env(ECO_START)
set start_spares $::env(ECO_START_SPARES)
puts "eco2: $design from $start with the tile of $tile_build into $build"

# Read the macros' views at both corners.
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set final $build/final
file mkdir $reports $final

# Return a net's pins as a sorted list of names.
proc pin_list {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

# Return the middle of a cell's box in um.
proc cell_xy {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the worst slacks at each corner.
proc slack_figures {} {
  set figures [dict create]
  foreach scene {slow fast} {
    dict set figures setup_slack_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures hold_slack_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]
  }
  return $figures
}

# timing of release 1.2 on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [slack_figures]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco2_before_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco2_before_hold_paths.txt
puts "eco2: release 1.2 on extracted wires: $before"

# Note every cell's master and place, fill included, and every net's pins, to show what the change touches.
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins [$net getName] [pin_list $net] }
}

# Read release 1.2's spare list, whose every cell is free.
set free_spares [dict create]
set used_spares [dict create]
set stream [open $start_spares]
gets $stream header
if {$header ne "name\tmaster\tx_um\ty_um\torientation"} { error "eco2: $start_spares has an unknown header: $header" }
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 5} { error "eco2: cannot read the line '$line' of $start_spares" }
  lassign $fields name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco2: spare $name ($master) is not in $start" }
  dict set free_spares $name $master
}
close $stream
puts "eco2: [dict size $free_spares] free spare cells in $start_spares"

# Take the free spare of a kind (flop, inv, buf, ao31 and so on) nearest a point in um, and free its inputs from the tie net.
proc take_spare {kind x y role} {
  global free_spares used_spares
  set block [ord::get_db_block]
  set best ""
  set best_distance 0
  dict for {name master} $free_spares {
    if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" $name]} continue
    lassign [cell_xy [$block findInst $name]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco2: no free spare $kind left for $role" }
  dict unset free_spares $best
  dict set used_spares $best $role
  # The group's tie net and gates are kept from the tools, so lift that while the cell is rewired.
  set inst [$block findInst $best]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
  puts [format "eco2: %s at %.1f %.1f um, %.1f um from its target, for %s" $best {*}[cell_xy $inst] $best_distance $role]
  return $inst
}

# Connect pins of one cell: connect_pins INST {PIN NET ...}
proc connect_pins {inst pairs} {
  foreach {pin net} $pairs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
    $iterm connect $net
  }
}

# Trace the core's scan chain before the change, to find where each new flop joins it.
set chain_flops {}
set net [[$block findBTerm "scan_in\[32\]"] getNet]
while {1} {
  set found [next_on_chain $net]
  if {![llength $found]} { error "eco2: chain 32 stops after [llength $chain_flops] flops" }
  set inst [[lindex $found 0] getInst]
  if {[string match scan_end_* [$inst getName]]} break
  lappend chain_flops $inst
  set net [[$inst findITerm QN] getNet]
}
puts "eco2: chain 32 holds [llength $chain_flops] flops"

# Return the flop of chain 32 nearest a point, other than those already taken.
proc nearest_chain_flop {x y taken} {
  global chain_flops
  set best ""
  foreach inst $chain_flops {
    if {[$inst getName] in $taken || [string match spare_* [$inst getName]]} continue
    lassign [cell_xy $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Open routing for the change.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Hold each lane in bypass until one edge after its loaded flag rises:
#   tile ctl_bypass = bypass bit | not (loaded flag one edge ago)
# The loaded flag's register offers only its complement, so a spare inverter beside it gives the flag. The spare flop, beside
# the tile's pin, delays it, and its QN is the complement that the AO31 joins with the bypass bit, its three AND inputs tied
# together. Spare buffers repeat the flag's long net from the loader to the tile, at most 60 um a stretch, since the spare
# inverter's slew passed 320 ps on 110 um.
set repeat_length 60.0
set joined {}
set endpoints {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pair [expr {$lane / 2}]
  set side [expr {$lane % 2}]
  set valid [$block findInst "u_loader.gen_pair\[$pair\].u_slice.gen_lane\[$side\].valid\$_DFF_P_"]
  if {$valid eq "NULL"} { error "eco2: no loaded flag register for lane $lane" }
  set valid_complement [[$valid findITerm QN] getNet]
  set tile_pin [[$block findInst u_tile_$lane] findITerm ctl_bypass]
  set bypass [$tile_pin getNet]
  lassign [$tile_pin getAvgXY] found pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  lassign [cell_xy $valid] valid_x valid_y

  # spare cells
  set flop [take_spare flop $pin_x $pin_y "lane $lane: loaded flag one edge later"]
  set gate [take_spare ao31 $pin_x $pin_y "lane $lane: bypass bit or not yet loaded, into the tile"]
  set inverter [take_spare inv $valid_x $valid_y "lane $lane: loaded flag"]

  # Join the loaded flag to the flop through repeaters, each nearest its share of the line.
  lassign [cell_xy $inverter] from_x from_y
  lassign [cell_xy $flop] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {max(0, int(ceil($length / $repeat_length)) - 1)}]
  connect_pins $inverter [list A $valid_complement]
  set driver $inverter
  for {set stretch 0} {$stretch <= $repeaters} {incr stretch} {
    set net [odb::dbNet_create $block eco2_loaded_${lane}_$stretch]
    connect_pins $driver [list Y $net]
    if {$stretch == $repeaters} break
    set share [expr {($stretch + 1.0) / ($repeaters + 1)}]
    set driver [take_spare buf [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}] "lane $lane: loaded flag repeater"]
    connect_pins $driver [list A $net]
  }
  connect_pins $flop [list D $net]

  # delayed flag's complement into the gate, then the gate into the tile
  set waiting [odb::dbNet_create $block eco2_waiting_$lane]
  set mode [odb::dbNet_create $block eco2_bypass_$lane]
  connect_pins $flop [list QN $waiting]
  connect_pins $gate [list A1 $waiting A2 $waiting A3 $waiting B $bypass Y $mode]
  $tile_pin disconnect
  $tile_pin connect $mode

  # Put the flop on chain 32 just ahead of the chain's nearest flop, with that flop's scan enable.
  lassign [cell_xy $flop] flop_x flop_y
  set next [nearest_chain_flop $flop_x $flop_y $joined]
  if {$next eq ""} { error "eco2: no flop of chain 32 left to join lane $lane's flop" }
  lappend joined [$next getName]
  set next_input [$next findITerm SI]
  set previous [$next_input getNet]
  $next_input disconnect
  connect_pins $flop [list SI $previous SE [[$next findITerm SE] getNet]]
  $next_input connect $waiting
  lappend endpoints [$flop findITerm D] [$flop findITerm SI] $next_input $tile_pin
  puts [format "eco2: lane %d flop %s joins chain 32 ahead of %s, %.1f um away, with %d repeaters on a %.0f um flag" \
    $lane [$flop getName] [$next getName] [expr {abs([lindex [cell_xy $next] 0] - $flop_x) + abs([lindex [cell_xy $next] 1] - $flop_y)}] \
    $repeaters $length]
}
puts "eco2: [dict size $used_spares] spare cells used, [dict size $free_spares] left"

# Route the nets whose pins changed since a snapshot, and stop on any marker, antenna violation or open wire. Return the nets.
proc route_change {snapshot round} {
  global signal_layers reports
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [pin_list $net]} continue
    if {[$net getSigType] eq "CLOCK"} { error "eco2: the change touches clock net $name" }
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco2: round $round routes [llength $changed] nets: [join $changed { }]"

  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $reports/eco2_drc_$round.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  detailed_route -check_only -output_drc $reports/eco2_drc_check_$round.rpt
  set violations [count_markers $reports/eco2_drc_check_$round.rpt]
  set antennas [check_antennas -report_file $reports/antennas_eco2_$round.txt]
  set faults [check_wiring]
  puts "eco2: round $round: $violations router violations, $antennas antenna violations, $faults wiring faults"
  if {$violations || $antennas || $faults} { error "eco2: the detailed route is not clean, see $reports/eco2_drc_check_$round.rpt" }
  return $changed
}

# Return every net's pins.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { dict set pins [$net getName] [pin_list $net] }
  }
  return $pins
}

# Note every other net's wire length, to count what the router moves to make way.
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set lengths [$net getName] [[$net getWire] getLength]
}

# route the change
set rerouted [route_change $pins 1]

# Put a spare buffer ahead of each endpoint of the change that keeps less than the routed hold margin, and route again.
# Sign-off's own extraction read the top's hold 9 ps under the flow's, so the new paths keep the flow's margin.
for {set round 2} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set short {}
  foreach iterm $endpoints {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < $routed_hold_margin} { lappend short [list $iterm $slack] }
  }
  if {![llength $short]} break
  set snapshot [net_pins]
  global_route -start_incremental
  foreach item $short {
    lassign $item iterm slack
    lassign [$iterm getAvgXY] found x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set delay [take_spare buf [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] "hold delay ahead of $name"]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block eco2_hold_[llength [dict keys $used_spares]]]
    $iterm disconnect
    connect_pins $delay [list A $net Y $delayed]
    $iterm connect $delayed
    puts [format "eco2: %s keeps %.1f ps of hold, so %s goes ahead of it" $name $slack [$delay getName]]
  }
  lappend rerouted {*}[route_change $snapshot $round]
}
set rerouted [lsort -unique $rerouted]
puts "eco2: [llength $rerouted] nets routed in all"

set moved_wires {}
dict for {name length} $lengths {
  if {$name in $rerouted} continue
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [$wire getLength] != $length} { lappend moved_wires $name }
}
puts "eco2: the router changed the wires of [llength $moved_wires] other nets: [join $moved_wires { }]"
check_placement -verbose
check_supplies
check_constraints

# Stop if any cell was added, removed, moved, turned or resized.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco2: cell $name was added" }
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} { incr changed }
  if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} { incr changed }
}
if {$changed || [llength [$block getInsts]] != [dict size $masters]} { error "eco2: $changed cells moved or resized, or a cell was removed" }

# timing of release 1.3 on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [slack_figures]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco2_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco2_hold_paths.txt
set change_pins [get_pins -of_objects [get_cells [dict keys $used_spares]] -filter "direction==output"]
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -through $change_pins -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/eco2_change_setup_$scene.txt
  report_checks -path_delay min -scene $scene -through $change_pins -group_path_count 40 -digits 1 > $reports/eco2_change_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/eco2_limits.txt
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
write_summary eco2 $reports

# Write the change and the figures before and after it.
set report [open $reports/eco2_change.txt w]
puts $report "spare_cells_used\t[dict size $used_spares]\nspare_cells_left\t[dict size $free_spares]\nnets_rerouted\t[llength $rerouted]\nother_nets_rewired\t[llength $moved_wires]\nlimit_violators\t$violators"
puts $report "\nfigure\tbefore\tafter"
dict for {figure value} $before { puts $report "$figure\t$value\t[dict get $after $figure]" }
puts $report "\nspare\tmaster\tx_um\ty_um\trole"
dict for {name role} $used_spares {
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" $name [dict get $masters $name] {*}[cell_xy [$block findInst $name]] $role]
}
puts $report "\nnets rerouted\n[join $rerouted \n]"
puts $report "\nother nets rewired by the router\n[join $moved_wires \n]"
close $report
puts "eco2: setup slack [dict get $before setup_slack_slow_ps] -> [dict get $after setup_slack_slow_ps] ps at the slow corner,\
  hold slack [dict get $before hold_slack_fast_ps] -> [dict get $after hold_slack_fast_ps] ps at the fast corner, $violators limit violators"

# Stop on a miss. The change may take spare cells alone, so a miss needs another mapping, not a repair.
set setup [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene fast])}]
set hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
if {$setup < 0 || $hold < 0 || $violators} { error "eco2: the change misses timing or a limit, see $reports/eco2_change_setup_slow.txt" }

# final database, DEF and netlist
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
puts "eco2: wrote $final/$design.def"

# Write the spare list again, each cell marked free or used.
set list [open $final/spare_cells.txt w]
puts $list "name\tmaster\tx_um\ty_um\torientation\tuse"
foreach name [lsort -dictionary [concat [dict keys $free_spares] [dict keys $used_spares]]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $list [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [string map {R0 N MX FS MY FN R180 S} [$inst getOrient]] [expr {[dict exists $used_spares $name] ? "used" : "free"}]]
}
close $list
puts "eco2: [dict size $used_spares] used and [dict size $free_spares] free spare cells listed in $final/spare_cells.txt"

# Write the top's own chains as traced after the change: a flop marked inverted holds the complement of the bit shifted in for it.
set listing [open $build/scan_chains.txt w]
set stitched 0
puts $listing "chain\tposition\tinverted\tinstance"
foreach chain {32 33} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set length 0
  while {1} {
    set found [next_on_chain $net]
    if {![llength $found]} { error "eco2: chain $chain stops after $length flops" }
    lassign $found iterm flips
    incr inversions $flips
    set inst [$iterm getInst]
    if {[string match scan_end_* [$inst getName]]} break
    puts $listing "$chain\t$length\t[expr {$inversions % 2}]\t[$inst getName]"
    incr inversions
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
  if {$inversions % 2} { error "eco2: chain $chain inverts its data" }
  puts "eco2: chain $chain holds $length flops"
  incr stitched $length
}
close $listing

# Stop unless the chains hold every scan flop but the free spares.
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $free_spares [$inst getName]]} { incr flops }
}
if {$stitched != $flops} { error "eco2: $stitched of $flops scan flops lie on the top's chains" }
puts "eco2: the top's chains hold all $flops scan flops, [llength $joined] of them spares, and pass their data on unchanged"
