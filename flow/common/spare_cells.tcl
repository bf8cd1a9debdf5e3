# Spare cells

# Return the rows as boxes {x0 y0 x1 y1 orient} in DBU, clipped to the west of east_limit.
proc spare_rows {east_limit} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x1 [expr {min([$box xMax], $east_limit)}]
    if {$x1 <= [$box xMin]} continue
    lappend rows [list [$box xMin] [$box yMin] $x1 [$box yMax] [$row getOrient]]
  }
  return $rows
}

# Return the row that holds a point, or nothing.
proc spare_row_at {rows x y} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $row }
  }
  return {}
}

# Return whether a box lies wholly in the rows, tested at its corners and the middle of its long edges.
proc spare_fits {rows x0 y0 x1 y1} {
  set xm [expr {($x0 + $x1) / 2}]
  foreach {x y} [list $x0 $y0 $xm $y0 [expr {$x1 - 1}] $y0 $x0 [expr {$y1 - 1}] $xm [expr {$y1 - 1}] [expr {$x1 - 1}] [expr {$y1 - 1}]] {
    if {![llength [spare_row_at $rows $x $y]]} { return 0 }
  }
  return 1
}

# Return the group's cells as {name master} pairs, each name the label and its count within the group.
proc spare_group_cells {group} {
  set db [ord::get_db]
  set counts [dict create]
  set cells {}
  foreach {label master_name} $group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare cells: no master $master_name" }
    dict incr counts $label
    lappend cells [list ${label}_[expr {[dict get $counts $label] - 1}] $master]
  }
  return $cells
}

# Lay a group out in two rows, about half its width each, and return {name master dx row} for each cell and the layout's width.
proc spare_group_layout {cells} {
  set total 0
  foreach cell $cells { incr total [[lindex $cell 1] getWidth] }
  set half [expr {$total / 2}]
  set layout {}
  set x 0
  set row 0
  set width 0
  foreach cell $cells {
    lassign $cell name master
    if {$row == 0 && $x > 0 && $x + [$master getWidth] / 2 > $half} {
      set row 1
      set x 0
    }
    lappend layout [list $name $master $x $row]
    incr x [$master getWidth]
    set width [expr {max($width, $x)}]
  }
  return [list $layout $width]
}

# Count the cells whose names match a pattern in each bin of a grid. Names are compared without the escapes before brackets.
proc spare_bin_counts {patterns x0 y0 step_x step_y columns rows} {
  set counts [dict create]
  if {![llength $patterns]} { return $counts }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} continue
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $x0) / $step_x)}]
    set row [expr {int(($y - $y0) / $step_y)}]
    if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows} continue
    dict incr counts "$column $row"
  }
  return $counts
}

# Place one group with its lower-left corner at x y, tied low by the tie cell at its head. Every gate is kept as placed, while the
# flop is left free for the clock tree builder, which stops on a flop that it may not touch.
proc insert_spare_group {index layout x y rows clock_net with_flop} {
  set block [ord::get_db_block]
  set row_height [expr {[lindex [lindex $rows 0] 3] - [lindex [lindex $rows 0] 1]}]
  set tie_net [odb::dbNet_create $block spare_${index}_tie]

  foreach item $layout {
    lassign $item name master dx row
    if {[$master isSequential] && !$with_flop} continue
    set inst [odb::dbInst_create $block $master spare_${index}_$name]

    # Drive the group's net from the tie cell, and tie every other input to it but the flop's clock.
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [string match tie_* $name]} {
        $iterm connect $tie_net
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }

    set cell_x [expr {$x + $dx}]
    set cell_y [expr {$y + $row * $row_height}]
    $inst setOrient [lindex [spare_row_at $rows $cell_x $cell_y] 4]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    if {![$master isSequential]} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
}

# Spread spare groups over the rows west of east_limit on a grid of about pitch um, split to about dense_pitch um in the bins that
# hold at least the mean count of cells matching dense_patterns. Return the number of groups.
proc insert_spare_cells {group clock_name pitch dense_pitch dense_patterns flop_every {east_limit ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [$block findNet $clock_name]
  if {$clock_net eq "NULL"} { error "spare cells: no net $clock_name" }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spare cells: [$inst getName] is already placed" }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # rows and their extent
  if {$east_limit eq ""} { set east_limit [[$block getCoreArea] xMax] }
  set rows [spare_rows $east_limit]
  if {![llength $rows]} { error "spare cells: no rows west of [expr {double($east_limit) / $dbu}] um" }
  set x0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]
  set row_area 0.0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set row_area [expr {$row_area + double($rx1 - $rx0) * ($ry1 - $ry0) / $dbu / $dbu}]
  }
  puts [format "spare cells: rows of %.0f um2 within %.1f x %.1f um" $row_area [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]

  # Divide the extent evenly, so that no bin at an edge is left a sliver.
  set columns [expr {max(1, round(double($x1 - $x0) / $dbu / $pitch))}]
  set bin_rows [expr {max(1, round(double($y1 - $y0) / $dbu / $pitch))}]
  set step_x [expr {double($x1 - $x0) / $columns}]
  set step_y [expr {double($y1 - $y0) / $bin_rows}]
  set split [expr {max(1, round($pitch / $dense_pitch))}]

  # dense bins
  set counts [spare_bin_counts $dense_patterns $x0 $y0 $step_x $step_y $columns $bin_rows]
  set dense [dict create]
  if {[dict size $counts]} {
    set mean [expr {double([tcl::mathop::+ {*}[dict values $counts]]) / ($columns * $bin_rows)}]
    dict for {bin count} $counts {
      if {$count >= $mean} { dict set dense $bin 1 }
    }
    puts [format "spare cells: %d of %d bins hold at least the mean of %.1f cells of %s" [dict size $dense] [expr {$columns * $bin_rows}] $mean [join $dense_patterns { }]]
  }

  # group layout
  set cells [spare_group_cells $group]
  if {![string match tie_* [lindex $cells 0 0]]} { error "spare cells: the group must begin with its tie cell" }
  lassign [spare_group_layout $cells] layout width
  set row_height [expr {[lindex [lindex $rows 0] 3] - [lindex [lindex $rows 0] 1]}]

  # Put a group at the middle of each bin or of each part of a dense bin, snapped to a row and a site, where the rows hold it.
  set index 0
  set skipped 0
  for {set row 0} {$row < $bin_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set parts [expr {[dict exists $dense "$column $row"] ? $split : 1}]
      for {set part_y 0} {$part_y < $parts} {incr part_y} {
        for {set part_x 0} {$part_x < $parts} {incr part_x} {
          set centre_x [expr {$x0 + ($column + ($part_x + 0.5) / $parts) * $step_x}]
          set centre_y [expr {$y0 + ($row + ($part_y + 0.5) / $parts) * $step_y}]
          set site [spare_row_at $rows [expr {int($centre_x)}] [expr {int($centre_y)}]]
          if {![llength $site]} {
            incr skipped
            continue
          }
          set x [expr {[lindex $site 0] + $site_width * round(($centre_x - $width / 2.0 - [lindex $site 0]) / $site_width)}]
          set y [lindex $site 1]
          if {![spare_fits $rows $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]} {
            incr skipped
            continue
          }
          insert_spare_group $index $layout $x $y $rows $clock_net [expr {$index % $flop_every == 0}]
          incr index
        }
      }
    }
  }

  global_connect

  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "spare cells: %d groups of up to %d cells, a flop in every %d, %d cells of %.1f um2 (%.2f%% of the rows), %d places skipped off the rows" \
    $index [llength $layout] $flop_every $cells $area [expr {100.0 * $area / $row_area}] $skipped]
  return $index
}

# Write every spare cell's name, master, place in um and orientation as DEF names it.
proc write_spare_list {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares [list [$inst getName] $inst] }
  }
  if {![llength $spares]} { error "spare cells: none in [$block getName]" }
  set list [open $file w]
  puts $list "name\tmaster\tx_um\ty_um\torientation"
  foreach item [lsort -dictionary -index 0 $spares] {
    lassign $item name inst
    lassign [$inst getLocation] x y
    puts $list [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [string map {R0 N MX FS MY FN R180 S} [$inst getOrient]]]
  }
  close $list
  puts "spare cells: [llength $spares] listed in $file"
}
