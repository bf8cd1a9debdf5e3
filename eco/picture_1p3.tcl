# Picture of release 1.3's change on the top

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Take the used spare cells from the spare list.
set used {}
set stream [open $::env(IMAGE_SPARES)]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name master x y orientation use
  if {$use eq "used"} { lappend used $name }
}
close $stream
if {![llength $used]} { error "change picture: no used spare cell in $::env(IMAGE_SPARES)" }
puts "change picture: [llength $used] used spare cells"

# Show the west strip's cells and the new nets without the grid, the used spares and new nets highlighted.
set png $::env(IMAGE_PNG)
file delete $png
set commands {
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible false
}
foreach name $used {
  append commands "select -type Inst -name [list $name] -highlight 0\n"
}
append commands "select -type Net -name eco2_* -highlight 1\n"
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 700}]
append commands "save_image -area {0 0 60 514.62} -width $width [list $png]\nexit\n"
gui::show $commands false
