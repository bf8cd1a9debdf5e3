# Utilization of one level's final layout

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set out_file $::env(CHECK_OUT)
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
puts "utilization: $design from $def_file"

# views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "top"} {
  foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
  }
  read_lef $tile_lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Return the area of an instance's master in square microns.
proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Return whether a cell is there for the layout alone: taps, fill and decap.
proc physical {inst} {
  set name [[$inst getMaster] getName]
  return [expr {$name eq $::tap_cell || $name in $::fill_cells || [string match DECAP* $name]}]
}

set cells 0.0
set memories 0.0
if {$level eq "tile"} {
  # Count the logic cells over the core that the rows span.
  set xs {}
  set ys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} { error "the DEF has no rows" }
  set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [physical $inst]} continue
    set cells [expr {$cells + [area $inst]}]
  }
  set share [expr {100.0 * $cells / ($width * $height)}]
  puts [format "utilization: tile %.2f%%, %.1f um2 of standard cells in a %.3f x %.3f um core" $share $cells $width $height]
} else {
  # Count the logic cells west of the tiles and the memories, over the strip from the west edge to the tiles, the die's height.
  set column_west [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} { set column_west [expr {min($column_west, [[$inst getBBox] xMin])}] }
  }
  if {$column_west == [$die xMax]} { error "no $tile_master instance in the layout" }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $memory_masters} {
      set memories [expr {$memories + [area $inst]}]
    } elseif {![$master isBlock] && ![physical $inst] && [[$inst getBBox] xMax] <= $column_west} {
      set cells [expr {$cells + [area $inst]}]
    }
  }
  set width [expr {double($column_west - [$die xMin]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set share [expr {100.0 * ($cells + $memories) / ($width * $height)}]
  puts [format "utilization: top strip %.2f%%, %.1f um2 of standard cells and %.1f um2 of memories in a %.3f x %.3f um strip" \
    $share $cells $memories $width $height]
}
set out [open $out_file w]
puts $out [join [list $level $share $cells $memories $width $height] \t]
close $out
