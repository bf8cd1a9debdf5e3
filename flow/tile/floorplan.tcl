# Tile floorplan

source flow/tile/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
puts "floorplan: $design in $build"

# views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $build/synth/$design.v
link_design $design
read_constraints $sdc

# Size the core for the cells as they will stand, each flop counted as its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [$db getLibs] {
  set row [$lib findSite $site]
  if {$row ne "NULL"} break
}
set row_height [expr {double([$row getHeight]) / $dbu}]
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {ceil(sqrt($core_area * $aspect) / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]

# Keep an earlier release's core where the release's settings give one, so that the tile drops in for that release.
if {[llength $core_size]} {
  lassign $core_size core_width core_height
  puts [format "floorplan: core of %.3f x %.3f um kept from an earlier release" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks, then layers and cell choices
source $platform/openRoad/make_tracks.tcl
source flow/common/design.tcl

# pins
source flow/tile/pins.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid
source flow/tile/pdn.tcl

# scan flops
source flow/common/scan_swap.tcl
global_connect

# checks
check_scan_flops
check_macros
check_supplies -floorplanning
check_constraints
set util [expr {100.0 * ($cell_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%% of the core before taps" $util]

write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: wrote $build/floorplan.odb"
