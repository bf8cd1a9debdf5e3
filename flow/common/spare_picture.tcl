# Picture of the spare cells

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the macros' and blocks' abstracts that the layout places, such as the memories and the tile at the top.
if {[info exists ::env(IMAGE_LEFS)]} {
  foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { incr spares }
}
if {!$spares} { error "spare picture: no spare cells in $::env(IMAGE_DEF)" }
puts "spare picture: $spares spare cells in $::env(IMAGE_DEF)"

# Show the cells without wires and grid, with the spare cells highlighted.
set png $::env(IMAGE_PNG)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
file delete $png
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  select -type Inst -name spare_* -highlight 0
  save_image -width $width $png
  exit
" false
