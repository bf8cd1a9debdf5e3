# Tile and memory placement

# Return the instances of a master, ordered by the lane or pair number in their names.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {^u_[a-z]+_([0-9]+)} [$inst getName] -> number]} { error "macros: [$inst getName] has no lane number" }
    lappend found [list $number $inst]
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# Stack the tiles in lane order, lane 0 at the north, with their east edges east_band inside the die.
set tiles [instances_of $tile_master]
if {[llength $tiles] != $lanes} { error "macros: [llength $tiles] tiles for $lanes lanes" }
set tile_x [expr {$die_width - $east_band - $tile_width}]
set lane 0
foreach inst $tiles {
  set y [expr {$edge_margin + ($lanes - 1 - $lane) * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $tile_x $y] -orientation R0
  incr lane
}

# Return a tile's edge in microns: the north (yMax) or south (yMin) one.
proc tile_edge {lane side} {
  global dbu
  set box [[[ord::get_db_block] findInst "u_tile_$lane"] getBBox]
  return [expr {double([$box $side]) / $dbu}]
}

# Put each pair's memories against the west edge with their pins facing east: the even lane's regfile level with the top of its tile,
# the odd lane's level with the bottom of its tile, and the pair's profile SRAM centred on the channel between them, turned as the settings say.
foreach inst [instances_of fakeregfile_64x64] {
  regexp {^u_[a-z]+_([0-9]+)} [$inst getName] -> lane
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$lane % 2 ? [tile_edge $lane yMin] : [tile_edge $lane yMax] - $height}]
  place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
}
foreach inst [instances_of fakeram7_64x256] {
  regexp {^u_[a-z]+_([0-9]+)} [$inst getName] -> pair
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set middle [expr {([tile_edge [expr {2 * $pair}] yMin] + [tile_edge [expr {2 * $pair + 1}] yMax]) / 2}]
  place_macro -macro_name [$inst getName] -location [list 0 [expr {$middle - $height / 2}]] -orientation [lindex $profile_orientations $pair]
}

# Report where each landed.
foreach inst [concat $tiles [instances_of fakeregfile_64x64] [instances_of fakeram7_64x256]] {
  set box [$inst getBBox]
  puts [format "macros: %-20s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Take the rows out of the column of tiles: its channels and margins are 3.5 to 5 um tall and can be reached from above on M7 alone.
set column_west [expr {round($tile_x * $dbu)}]
set column_east [expr {round(($tile_x + $tile_width) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $column_west || [$box xMin] >= $column_east} continue
  set row_site [$row getSite]
  set step [$row_site getWidth]
  lassign [$row getOrigin] x y
  set west_sites [expr {($column_west - $x) / $step}]
  set east_x [expr {$x + ($column_east - $x + $step - 1) / $step * $step}]
  set east_sites [expr {([$box xMax] - $east_x) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$west_sites > 0} { odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $west_sites $step }
  if {$east_sites > 0} { odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $step }
}

# Take out the rows beside each profile SRAM where the column east of its halo is narrower than narrowest_column. Such a column
# holds a few cells cut off from the supply grid, and its tracks are needed for the nets that pass the SRAM.
foreach inst [instances_of fakeram7_64x256] {
  set box [$inst getBBox]
  set column [expr {$tile_x - double([$box xMax]) / $dbu - $halo_x}]
  if {$column >= $narrowest_column} continue
  set low [expr {[$box yMin] - round($halo_y * $dbu)}]
  set high [expr {[$box yMax] + round($halo_y * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $column_west || [$row_box yMax] <= $low || [$row_box yMin] >= $high} continue
    odb::dbRow_destroy $row
    incr removed
  }
  puts [format "macros: %d rows taken out beside %s, whose column is %.3f um" $removed [$inst getName] $column]
}
