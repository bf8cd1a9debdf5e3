# ECO on extracted wires

# Take the margins from the environment where given, to force a repair on a design that meets the settings.
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set eco_setup_margin $::env(ECO_SETUP_MARGIN) }
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set eco_hold_margin $::env(ECO_HOLD_MARGIN) }
puts "eco: margins of $eco_setup_margin ps for setup and $eco_hold_margin ps for hold"

set block [ord::get_db_block]
set reports $build/reports
set changes $reports/eco_changes.txt
file mkdir $reports

# Return the worst slacks at each corner and the count of slew, capacitance and fanout violators.
proc eco_figures {} {
  set figures [dict create]
  foreach scene {slow fast} {
    dict set figures setup_slack_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures hold_slack_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]
  }
  dict set figures limit_violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  return $figures
}

# Size up the driver of each net that breaks a slew or capacitance limit, within its cell's family, until the net meets it.
# At the top, repair_design also buffers the nets into and over the tiles against crosstalk, which no limit asks for: for two
# slew misses it put 1,800 buffers on 1,171 nets.
proc size_limit_drivers {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 1 }
  set pins [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\))} $text]]
  set sized 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "eco: no pin $name among the limit violators" }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.+x)([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $master -> stem size fraction flat suffix]} continue

    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue

    # Take the family's larger sizes in order of drive.
    set sizes {}
    foreach lib_cell [get_lib_cells */${stem}*_$suffix] {
      set other [get_name $lib_cell]
      if {[regexp "^${stem}(\[0-9\]+)f?_${suffix}\$" $other -> other_size] && $other_size > $size} {
        lappend sizes [list $other_size $other]
      }
    }
    set sizes [lsort -unique $sizes]
    foreach choice [lsort -integer -index 0 $sizes] {
      replace_cell $cell [lindex $choice 1]
      incr sized
      with_output_to_variable left { report_check_types -max_slew -max_capacitance -violators -digits 1 }
      if {[string first $name $left] < 0} break
    }
  }
  puts "eco: [llength $pins] pins over a limit, $sized sizes tried on their drivers"
}

# Return a net's pins as a sorted list of names.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

# timing before any change
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_before_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_before_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/eco_before_limits.txt
write_summary eco_before $reports
set before [eco_figures]
set setup_before [expr {min([dict get $before setup_slack_slow_ps], [dict get $before setup_slack_fast_ps])}]
set hold_before [expr {min([dict get $before hold_slack_slow_ps], [dict get $before hold_slack_fast_ps])}]
set limits_before [dict get $before limit_violators]

# Keep the routed design as it is when it meets the margins.
if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && !$limits_before} {
  write_db $build/eco.odb
  write_def $build/eco.def
  set report [open $changes w]
  puts $report "No repair: setup slack $setup_before ps, hold slack $hold_before ps and no limit violators,"
  puts $report "against margins of $eco_setup_margin ps for setup and $eco_hold_margin ps for hold."
  puts $report "\nfigure\tbefore"
  dict for {figure value} $before { puts $report "$figure\t$value" }
  close $report
  puts "eco: nothing to repair, wrote $build/eco.odb unchanged"
  return
}
puts "eco: setup slack $setup_before ps, hold slack $hold_before ps and $limits_before limit violators, repairing"

# Take out fill, which the final stage puts back.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} { incr fillers }
}
if {$fillers} {
  remove_fillers
  puts "eco: removed $fillers fill cells"
}

# Note every cell's master and place and every net's pins, to find what the repair changes.
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins [$net getName] [net_pins $net] }
}

# Freeze the clock network, every net of it and every cell on it. Repair would otherwise size, move or remove tree buffers,
# among them the delay buffers that balance the top's tiles, and buffer clock nets.
set frozen_nets {}
set frozen_insts {}
set locked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen_insts [$inst getName]
    }
  }
}
puts "eco: [llength $frozen_nets] clock nets and [llength $frozen_insts] cells on them held as they are"

# Repair limits only where one is broken, because at the top repair_design also buffers the nets into and over the tiles
# against crosstalk. Setup repair sizes and buffers, and leaves the logic and its pins as they are.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
if {$limits_before} {
  if {$eco_limit_sizing} { size_limit_drivers } else { repair_design }
}
if {min([worst_slack -max -scene slow], [worst_slack -max -scene fast]) < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
}

# Repair hold only where an end misses the margin, because hold repair also pads the ends that meet it narrowly.
# Lock the placed cells first, or it moves them aside to make room for its buffers.
if {min([worst_slack -min -scene slow], [worst_slack -min -scene fast]) < $eco_hold_margin} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_dont_use $hold_delay_cells
}

# Release the clock network and the locked cells.
foreach name $frozen_nets { [$block findNet $name] setDoNotTouch 0 }
foreach name $frozen_insts { [$block findInst $name] setDoNotTouch 0 }
foreach name $locked { [$block findInst $name] setPlacementStatus PLACED }

# Count the changes, and lock the cells that kept their master and place, so that legalization moves only the others.
set inserted 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr inserted
  } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [$inst getLocation] eq [dict get $places $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $inserted)}]
puts "eco: $inserted cells inserted, $resized resized and $removed removed"

# legalize the change
detailed_placement
check_placement -verbose
foreach name $locked { [$block findInst $name] setPlacementStatus PLACED }
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [[$inst getMaster] getName] eq [dict get $masters $name] && [$inst getLocation] ne [dict get $places $name]} { incr moved }
}
puts "eco: $moved cells of unchanged size moved"

# Destroy the wires of the nets whose pins changed or moved, so that the router draws them anew. Stop if a clock net is among them.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set touched [expr {[dict get $masters $inst_name] ne [[$inst getMaster] getName] || [dict get $places $inst_name] ne [$inst getLocation]}]
  }
  if {!$touched} continue
  if {[$net getSigType] eq "CLOCK"} { error "eco: the repair changed clock net $name" }
  lappend rerouted $net
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $rerouted] nets to route again"

# Note the clock nets' wire lengths. The router can move clock wires to make way, which the freeze does not prevent.
set clock_lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { dict set clock_lengths [$net getName] [[$net getWire] getLength] }
}

# route the change
global_route -end_incremental
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set rewired 0
dict for {name length} $clock_lengths {
  if {[[[$block findNet $name] getWire] getLength] != $length} { incr rewired }
}
puts "eco: the router changed the wire length of $rewired clock nets"

# Stop on any marker of the router's checker, antenna violation or open wire.
detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
set violations [count_markers $reports/eco_drc_check.rpt]
set antennas [check_antennas -report_file $reports/antennas_eco.txt]
set faults [check_wiring]
puts "eco: $violations router violations, $antennas antenna violations, $faults wiring faults"
if {$violations || $antennas || $faults} { error "eco: the detailed route is not clean, see $reports/eco_drc_check.rpt" }
check_supplies
check_constraints

write_db $build/eco.odb
write_def $build/eco.def
puts "eco: wrote $build/eco.odb"

# timing on extracted wires, after the database is written
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/eco_limits.txt
write_summary eco $reports
set after [eco_figures]

# Write the change and the figures before and after it.
set report [open $changes w]
puts $report "Repair against margins of $eco_setup_margin ps for setup and $eco_hold_margin ps for hold."
puts $report "\ncells_inserted\t$inserted\ncells_resized\t$resized\ncells_removed\t$removed\ncells_moved\t$moved\nnets_rerouted\t[llength $rerouted]\nclock_nets_rewired\t$rewired"
puts $report "\nfigure\tbefore\tafter"
dict for {figure value} $before { puts $report "$figure\t$value\t[dict get $after $figure]" }
close $report
set setup_after [expr {min([dict get $after setup_slack_slow_ps], [dict get $after setup_slack_fast_ps])}]
set hold_after [expr {min([dict get $after hold_slack_slow_ps], [dict get $after hold_slack_fast_ps])}]
puts "eco: setup slack $setup_before -> $setup_after ps, hold slack $hold_before -> $hold_after ps, see $changes"
if {$setup_after < $eco_setup_margin || $hold_after < $eco_hold_margin || [dict get $after limit_violators]} {
  puts "eco: the design still misses a margin or a limit after the repair"
}
