# Tile views for the top

source flow/tile/settings.tcl
source flow/common/checks.tcl
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "placed"}]
set views $build/views
file mkdir $views
puts "views: $design $corner from $build/$source_stage.odb"

# Load one corner alone, because with several loaded every view takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
  foreach group {INVBUF_${vt}VT_${corner_tag}_nldm_220122 SIMPLE_${vt}VT_${corner_tag}_nldm_211120 AO_${vt}VT_${corner_tag}_nldm_211120 OA_${vt}VT_${corner_tag}_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group].lib.gz
  }
}

read_db $build/$source_stage.odb
source flow/common/design.tcl

# Stop on a cell of a Vt that is not loaded, as its arcs would drop out of the view.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { error "views: [$inst getName] is SLVT, which is not loaded" }
}

# Drop the driving cells and the OCV derates from a copy of the constraints. The model would count the clock driver into
# every arc, and the level that reads the view applies its own derates, which must not count twice.
set view_sdc $views/$design.views.sdc
set input [open $sdc]
set output [open $view_sdc w]
foreach line [split [read -nonewline $input] \n] {
  set command [string trim $line]
  if {![string match set_driving_cell* $command] && ![string match set_timing_derate* $command]} { puts $output $line }
}
close $input
close $output

# Time the clock as built once the source stage has a tree, so that the view carries the tile's insertion delay.
set ::clock_tree_built [expr {$source_stage ni {global_place placed}}]
read_constraints $view_sdc

# Extract the wires where the source stage is routed, else estimate them from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# timing view of this corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract once, in the slow session: every layer in use (M1 to M6) is blocked over the whole tile, and the M6 straps are its supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
