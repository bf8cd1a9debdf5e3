# Top floorplan

source flow/top/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
puts "floorplan: $design in $build"

# views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}
read_lef $tile_lef
read_liberty $tile_lib
read_verilog $build/synth/$design.v
link_design $design
read_constraints $sdc

# Measure the top's own cells, each flop counted as its scan twin, and its memories.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
set widest_memory 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getName] in $memory_masters} {
    set memory_area [expr {$memory_area + $width * $height}]
    set widest_memory [expr {max($widest_memory, $width)}]
    continue
  }
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    set width [expr {double([[$db findMaster SDFHx${size}_ASAP7_75t_$vt] getWidth]) / $dbu}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
foreach lib [$db getLibs] {
  set row [$lib findSite $site]
  if {$row ne "NULL"} break
}
set row_height [expr {double([$row getHeight]) / $dbu}]
set site_width [expr {double([$row getWidth]) / $dbu}]
puts [format "floorplan: top cells %.1f um2, memories %.1f um2, tile %.3f x %.3f um" $cell_area $memory_area $tile_width $tile_height]

# Stack the tiles with channels of whole rows, and keep margins north and south.
set tile_pitch [expr {ceil(($tile_height + $tile_channel) / $row_height - 1e-6) * $row_height}]
set die_height [expr {2 * $edge_margin + ($lanes - 1) * $tile_pitch + $tile_height}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]

# Size the west strip so that its cells and memories fill strip_utilization of it, but never narrower than the widest memory, its halo and a column of cells beside it.
set strip_by_area [expr {($cell_area + $memory_area) / $strip_utilization / $die_height}]
set strip_by_memory [expr {$widest_memory + $halo_x + $profile_column}]
set strip_width [expr {ceil(max($strip_by_area, $strip_by_memory) / $strip_grid - 1e-6) * $strip_grid}]
set die_width [expr {ceil(($strip_width + $tile_width + $east_band) / $site_width - 1e-6) * $site_width}]
puts [format "floorplan: strip %.3f um (%.3f by area, %.3f by the widest memory), channel %.3f um" \
  $strip_width $strip_by_area $strip_by_memory [expr {$tile_pitch - $tile_height}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
source flow/common/design.tcl

# tiles and memories
source flow/top/macros.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# power grid
source flow/top/pdn.tcl

# pins
source flow/top/pins.tcl

# scan flops
source flow/common/scan_swap.tcl
global_connect

# Return the cells whose names match a pattern, and their area in um2.
proc fence_members {pattern} {
  global block dbu
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp $pattern [$inst getName]]} continue
    lappend members $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $members $area]
}

# Fence cells in a box given in microns, snapped out to the rows and sites. Other cells may enter it, so that repair and clock
# buffers can stand beside the fenced ones.
proc fence {name members x0 y0 x1 y1} {
  global block dbu row_height site_width
  set x0 [expr {round(floor($x0 / $site_width + 1e-6) * $site_width * $dbu)}]
  set x1 [expr {round(ceil($x1 / $site_width - 1e-6) * $site_width * $dbu)}]
  set y0 [expr {round(floor($y0 / $row_height + 1e-6) * $row_height * $dbu)}]
  set y1 [expr {round(ceil($y1 / $row_height - 1e-6) * $row_height * $dbu)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $members { $region addInst $inst }
  puts [format "floorplan: fence %s, %d cells in (%.3f, %.3f) to (%.3f, %.3f)" $name [llength $members] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Fence the config block east of the regfiles, centred between the inner profile SRAMs.
set profiles [instances_of fakeram7_64x256]
set regfile_east [tcl::mathfunc::max {*}[lmap inst [instances_of fakeregfile_64x64] { [$inst getBBox] xMax }]]
set cells_west [expr {double($regfile_east) / $dbu + $halo_x}]
set cells_east [expr {$tile_x - $halo_x}]
set inner [expr {[llength $profiles] / 2}]
set config_y [expr {double([[[lindex $profiles [expr {$inner - 1}]] getBBox] yMin] + [[[lindex $profiles $inner] getBBox] yMax]) / 2 / $dbu}]
if {[llength $config_fence]} {
  lassign [fence_members "^([join $config_fence |])\\."] members area
  set height [expr {$area / $fence_utilization / ($cells_east - $cells_west)}]
  fence config $members $cells_west [expr {$config_y - $height / 2}] $cells_east [expr {$config_y + $height / 2}]
}

# Fence each loader slice at the end of its SRAM toward the config block: in the column beside the SRAM where that holds rows,
# or else across the strip beyond the SRAM's halo, where its read data leave the SRAM.
set pair -1
foreach inst $profiles {
  incr pair
  if {$pair ni $fenced_loaders} continue
  lassign [fence_members [format {^u_loader\.gen_pair\\?\[%d\\?\]\.} $pair]] members area
  set box [$inst getBBox]
  set memory_east [expr {double([$box xMax]) / $dbu + $halo_x}]
  set south [expr {$config_y < double([$box yMin]) / $dbu}]
  set column [expr {floor(($cells_east - $memory_east) / $site_width + 1e-6) * $site_width}]
  if {$column > 0} {
    set length [expr {$area / $fence_utilization / $column}]
    set end [expr {double($south ? [$box yMin] : [$box yMax]) / $dbu}]
    set reach [expr {$south ? $end + $length : $end - $length}]
    fence loader_$pair $members $memory_east [expr {min($end, $reach)}] $cells_east [expr {max($end, $reach)}]
  } else {
    set length [expr {$area / $fence_utilization / $cells_east}]
    set end [expr {double($south ? [$box yMin] : [$box yMax]) / $dbu + ($south ? -$halo_y : $halo_y)}]
    set reach [expr {$south ? $end - $length : $end + $length}]
    fence loader_$pair $members 0 [expr {min($end, $reach)}] $cells_east [expr {max($end, $reach)}]
  }
}

# Time the design once before the checks. The tied neighbour inputs of tiles 0 and 7 warn at the first update (STA-3793),
# which is expected and no gap in the constraints.
report_worst_slack -max

# checks
check_scan_flops
check_macros
check_supplies -floorplanning
check_constraints

# Report the strip's use: its cells, taps and memories over its area west of the tiles.
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $tap_cell} continue
  lassign [$inst getLocation] x y
  if {$x < round($tile_x * $dbu)} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set strip_area [expr {$tile_x * $die_height}]
puts [format "floorplan: strip utilization %.1f%% (cells %.1f, taps %.1f, memories %.1f of %.1f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $memory_area) / $strip_area}] $cell_area $tap_area $memory_area $strip_area]

write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: wrote $build/floorplan.odb"
