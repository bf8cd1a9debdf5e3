# Tile ECO

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/summary.tcl
puts "eco: $design in $build"

read_db $build/route.odb
source flow/common/design.tcl

# Build the timing graph ahead of the constraints, for the fast corner's warning as in routing.
worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc

source flow/common/eco.tcl
