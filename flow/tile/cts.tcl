# Tile clock tree and repair

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/port_buffers.tcl
source flow/common/summary.tcl
source flow/common/clock_taps.tcl
source flow/common/scan_order.tcl
puts "clock tree: $design in $build"

read_db $build/placed.odb
source flow/common/design.tcl

# Build the timing graph ahead of the constraints. The fast corner's XOR and XNOR cells lack a timing group that the slow ones have, and the timer warns of it once, which the constraint check would take for a fault.
worst_slack -max
read_constraints $sdc

# Put a buffer on every input port that meets logic, so that each port sees one known load.
buffer_ports -inputs
if {$port_delay_buffers} { keep_port_buffers $port_buffer_cell }
detailed_placement
estimate_parasitics -placement

# Build one tree on clk_core through the clock gates. Bound the skew, or the builder spends it on data paths and the port registers drift from the mean.
clock_tree_synthesis -max_skew $clock_max_skew {*}$clock_tree_options
set reports $build/reports
file mkdir $reports
report_clock_latency -digits 1

# Feed the gates of the registers that take input ports from higher up the tree, so that those registers arrive input_register_lead
# ahead of the registers' mean, from which the port budgets count. Behind their gates they arrived about 22 ps after it, and the
# ports' zero hold budget took a chain of ten hold cells on each neighbour input bit.
estimate_parasitics -placement
set register_arrival [mean_register_arrival clk_core]
set block [ord::get_db_block]
foreach name $port_register_gates {
  set gate [$block findInst $name.u_icg]
  if {$gate eq "NULL"} { error "clock tree: no clock gate $name" }
  lassign [lead_gate $gate [expr {$register_arrival - $input_register_lead}] $port_tap_buffer [string map {. _} $name]] net arrival
  puts [format "clock tree: registers behind %s on %s, %.1f ps ahead of the registers" $name [$net getName] [expr {$register_arrival - $arrival}]]
}
detailed_placement

# Stitch the chains again by clock arrival, now that the tree is built.
if {$scan_order_by_clock} {
  estimate_parasitics -placement
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain }
  order_scan_by_clock $chains
  detailed_placement
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
write_summary cts_tree $reports

# repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$port_delay_buffers} { size_port_buffers $hold_margin $setup_margin }
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_paths.txt
write_summary cts $reports

# checks
check_scan_flops
check_scan_chains $scan_chains $build/scan_chains.txt
check_supplies
check_constraints

write_db $build/cts.odb
write_def $build/cts.def
puts "clock tree: wrote $build/cts.odb"
