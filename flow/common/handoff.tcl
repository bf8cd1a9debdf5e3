# Hand-off views of one level at one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
source flow/[dict get {cem_tile tile cem_top top} $level]/settings.tcl
source flow/common/checks.tcl
source flow/common/handoff_timing.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
puts "handoff: $design at the $corner corner into $handoff"

# Load one corner alone, so that each timing view keeps its own clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  foreach group {INVBUF_${vt}VT_${tag}_nldm_220122 SIMPLE_${vt}VT_${tag}_nldm_211120 AO_${vt}VT_${tag}_nldm_211120 OA_${vt}VT_${tag}_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group].lib.gz
  }
}

# Read the top's macros: the memories have a typical view alone, the tile one view per corner.
if {$design eq "cem_top"} {
  foreach master $memory_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_liberty $tile_build/views/cem_tile_$corner.lib
}

read_db $build/final/$design.odb
source flow/common/design.tcl

# Drop the driving cells and the OCV derates from a copy of the constraints. The model would count the clock driver into
# every arc, and the level that reads the view applies its own derates, which must not count twice.
set view_sdc $handoff/$design.$corner.views.sdc
constraints_without $sdc $view_sdc {set_driving_cell* set_timing_derate*}

# Time once ahead of the constraints, so that the first update's library warnings do not count against them.
worst_slack -max
set ::clock_tree_built 1
read_constraints $view_sdc
file delete $view_sdc

# Extract the routed wires.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# timing view of this corner
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
puts "handoff: wrote $handoff/${design}_$corner.lib"

# Write the abstract and the parasitics once, in the slow session. ASAP7 has one set of RC rules, so one SPEF serves every corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_spef $handoff/$design.spef
  puts "handoff: wrote $handoff/$design.lef and $handoff/$design.spef"
}
