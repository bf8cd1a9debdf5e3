# Tile repair and detailed placement

source flow/tile/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
puts "placement: $design in $build"

read_db $build/global_place.odb
source flow/common/design.tcl
read_constraints $sdc

# spare cells
if {$spare_cells} {
  source flow/common/spare_cells.tcl
  insert_spare_cells $spare_group $spare_clock $spare_pitch $spare_dense_pitch $spare_dense_cells $spare_flop_every
}

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
improve_placement
check_placement -verbose

# checks
check_scan_flops
check_scan_chains $scan_chains $build/scan_chains.txt
check_macros
check_supplies
check_constraints

write_db $build/placed.odb
write_def $build/placed.def
puts "placement: wrote $build/placed.odb"
