# Picture of the patch cells on the tile

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)

# Show the cells without wires and grid, with the patch cells highlighted.
set png $::env(IMAGE_PNG)
file delete $png
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  select -type Inst -name eco1_* -highlight 0
  save_image -width 800 $png
  exit
" false
