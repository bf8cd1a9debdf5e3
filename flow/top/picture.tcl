# Top picture of one stage

source flow/top/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "floorplan"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
puts "picture: $build/$stage.def"

# views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}
read_lef $tile_lef
read_def $build/$stage.def

# Leave out the rails, which hide the cells.
save_image -resolution 0.25 -display_option {Layers/M1 false} -display_option {Layers/M2 false} $build/$stage.png
puts "picture: wrote $build/$stage.png"
