# Top ECO

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/summary.tcl
puts "eco: $design in $build"

# Read the macros' views at both corners. The memories have a typical view alone, which serves both.
foreach corner {slow fast} {
  foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  read_liberty -corner $corner [dict get $tile_libs $corner]
}

read_db $build/route.odb
source flow/common/design.tcl

# Build the timing graph ahead of the constraints, because the tied neighbour inputs of tiles 0 and 7 warn at the first update.
worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc

source flow/common/eco.tcl
