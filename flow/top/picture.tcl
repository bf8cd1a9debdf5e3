# Top picture of one stage

source flow/top/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build/$stage.png"}]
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

# Leave out the supply grid, which hides the cells.
file delete $png
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
puts "picture: wrote $png"
