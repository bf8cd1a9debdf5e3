# Tile global placement

source flow/tile/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
puts "global placement: $design in $build"

read_db $build/floorplan.odb
source flow/common/design.tcl
read_constraints $sdc

# Place once by wire length alone, to order the chains.
global_placement -density $place_density

# scan chains
source flow/common/scan_stitch.tcl

# Place again by timing, with the chains in.
global_placement -timing_driven -density $place_density

# checks
check_scan_flops
check_scan_chains $scan_chains $build/scan_chains.txt
check_macros
check_supplies -floorplanning
check_constraints

write_db $build/global_place.odb
write_def $build/global_place.def
puts "global placement: wrote $build/global_place.odb"
