# Top clock tree and repair

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/port_buffers.tcl
source flow/common/summary.tcl
source flow/common/clock_taps.tcl
source flow/common/scan_order.tcl
puts "clock tree: $design in $build"

# Read the macros' views at both corners. The memories have a typical view alone, which serves both.
foreach corner {slow fast} {
  foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  read_liberty -corner $corner [dict get $tile_libs $corner]
}

read_db $build/placed.odb
source flow/common/design.tcl

# Build the timing graph ahead of the constraints, because the tied neighbour inputs of tiles 0 and 7 warn at the first update.
worst_slack -max
read_constraints $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Estimate clock wires on M5, since the tree is routed on M4 to M7 and the platform's figure is that of the lowest layers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the memories' clock pins off clk_core while the tree is built, because the builder would put them on one macro tree with the tiles.
set memory_clocks {}
set core_net [[$block findBTerm clk_core] getNet]
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ni $memory_masters} continue
  lappend memory_clocks $iterm
}
foreach iterm $memory_clocks { $iterm disconnect }
puts "clock tree: [llength $memory_clocks] memory clock pins held back"

# Build both trees. The tiles' clock pins count with the insertion delay of their timing view, so each is driven that much earlier than the top's registers.
clock_tree_synthesis -max_skew $clock_max_skew {*}$clock_tree_options

# Return whether a net reaches clk_core through buffers and inverters alone.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Gather the buffers that drive ungated leaves of the register tree, each with the middle of its register pins.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend pins [list $x $y] }
  }
  if {![llength $pins] || ![ungated $net]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
  lappend leaves [list $inst $x $y]
}
if {![llength $leaves]} { error "clock tree: no ungated leaf of clk_core to hang the memories on" }

# Find the mean arrival of clk_core at the top's registers.
estimate_parasitics -placement
set register_arrival [mean_register_arrival clk_core]
puts [format "clock tree: clk_core reaches the registers at %.1f ps on average" $register_arrival]

# Hang each memory on the register tree above the leaf buffer nearest to it: a buffer at the memory drives its clock pins, and a tap
# buffer on the tree drives the way to it. Climb the tree from that leaf and take the level that clocks the memory nearest to
# memory_clock_lead ahead of the registers, because its inputs need 50 ps of hold and have over 200 ps of setup to spare.
foreach inst [lsort -unique [lmap iterm $memory_clocks { $iterm getInst }]] {
  set pins [lmap iterm $memory_clocks { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set net [[$best findITerm A] getNet]
  foreach iterm $pins { $iterm connect $net }
  set name [$inst getName]
  regsub {\..*} $name {} name
  set load_pins [get_pins [lmap iterm $pins { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  set driver [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $load_pins -location $location \
    -buffer_name clkbuf_$name -net_name clknet_$name]
  set tap [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins [get_full_name $driver]/A] -location $location \
    -buffer_name clkbuf_${name}_tap -net_name clknet_${name}_tap]
  set tap [$block findInst [get_full_name $tap]]
  set target [expr {$register_arrival - $memory_clock_lead}]
  set choices {}
  while {1} {
    tap_tree $tap $net
    set arrival [get_property [lindex $load_pins 0] arrival_max_rise]
    lappend choices [list [expr {abs($arrival - $target)}] $net $arrival]
    set upstream [$net getFirstOutput]
    if {$arrival <= $target || $upstream eq "NULL"} break
    set net [[[$upstream getInst] findITerm A] getNet]
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] miss net arrival
  tap_tree $tap $net
  puts [format "clock tree: %s on %s, %.1f ps ahead of the registers" [$inst getName] [$net getName] [expr {$register_arrival - $arrival}]]
}
detailed_placement

# Give clk_ring a buffer at its root if the builder left it none, because sign-off asks for a built tree on every clock.
set ring_net [[$block findBTerm clk_ring] getNet]
set ring_driven 0
foreach iterm [$ring_net getITerms] {
  if {[regexp {^(BUF|INV|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} { set ring_driven 1 }
}
if {!$ring_driven} {
  insert_buffer -net clk_ring -buffer_cell $memory_clock_buffer -buffer_name clkbuf_ring_root -net_name clknet_ring_root
  detailed_placement
  puts "clock tree: clk_ring had no tree, a root buffer was put in"
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Clock each lane's input port registers from higher up the tree, so that they arrive input_register_lead ahead of the registers'
# mean, from which the port budgets count. Behind a leaf of the tree they arrived up to 55 ps after it, and the ports' zero hold
# budget then took chains of hold buffers on every symbol bit.
set input_gates [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match {u_input_regs.gen_lane*.u_word_gate.u_icg} [$inst getName]] ? $inst : [continue]} }]]
if {[llength $input_gates] != $lanes} { error "clock tree: [llength $input_gates] input register gates for $lanes lanes" }
foreach gate $input_gates {
  regexp {gen_lane\D*([0-9]+)} [$gate getName] -> lane
  lassign [lead_gate $gate [expr {$register_arrival - $input_register_lead}] $memory_clock_buffer input_$lane $input_register_window] net arrival
  puts [format "clock tree: input registers of lane %d on %s, %.1f ps ahead of the registers" $lane [$net getName] [expr {$register_arrival - $arrival}]]
}
detailed_placement
estimate_parasitics -placement

# Delay the tiles' clocks until their hold slack in and out are about even.
source flow/top/tile_clocks.tcl
balance_tile_clocks {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# Stitch the top's own chains again by clock arrival, now that the tree is built.
if {$scan_order_by_clock} {
  order_scan_by_clock [dict values $scan_domains]
  detailed_placement
  estimate_parasitics -placement
}
write_summary cts_tree $reports

# Buffer scan_en amid the first level of its tree. Port repair leaves a port under case analysis alone, and the port by itself
# drove eight buffers spread over 315 um, whose far inputs missed the slew limit at the slow corner.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_loads [lmap iterm [$scan_net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
set x [expr {[tcl::mathop::+ {*}[lmap load $scan_loads { lindex $load 0 }]] / double([llength $scan_loads]) / $dbu}]
set y [expr {[tcl::mathop::+ {*}[lmap load $scan_loads { lindex $load 1 }]] / double([llength $scan_loads]) / $dbu}]
set scan_root [insert_buffer -net scan_en -buffer_cell $scan_root_buffer -location [list $x $y] -buffer_name scan_en_root -net_name scan_en_root]
set_dont_touch $scan_root
detailed_placement
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$port_delay_buffers} { size_port_buffers $hold_margin $setup_margin $port_delay_keep_slowest }
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_paths.txt
write_summary cts $reports

# Report the clock at each corner with the tiles' insertion delay added at their pins, to show that the tiles' registers meet the top's.
set clocks $reports/cts_clocks.txt
file delete $clocks
foreach scene {slow fast} {
  report_clock_latency -include_internal_latency -scenes $scene -digits 1 >> $clocks
  report_clock_skew -include_internal_latency -scenes $scene -digits 1 >> $clocks
}

# checks
check_scan_flops
check_macros
check_supplies
check_constraints

write_db $build/cts.odb
write_def $build/cts.def
puts "clock tree: wrote $build/cts.odb"
