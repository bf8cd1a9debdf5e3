# Top pins

set die [$block getDieArea]

# Return the tracks of a layer along the west or east edge that no supply shape within reach of that edge covers.
proc free_tracks {edge layer_name reach} {
  global block die dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [expr {round($reach * $dbu)}]
  set gap [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set x0 [expr {$edge eq "west" ? [$die xMin] : [$die xMax] - $reach}]
  set x1 [expr {$x0 + $reach}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set level [$layer getRoutingLevel]
          if {$level < [[$via getBottomLayer] getRoutingLevel] || $level > [[$via getTopLayer] getRoutingLevel]} continue
        } elseif {[$box getTechLayer] ne $layer} continue
        if {[$box xMax] < $x0 || [$box xMin] > $x1} continue
        lappend blocked [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
      }
    }
  }
  set free {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set clear 1
    foreach span $blocked {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $y }
  }
  puts "pins: $edge edge, [llength $free] free tracks on $layer_name"
  return $free
}

# Return whether a memory stands at the west edge at height y, halo included.
proc over_macro {y} {
  global block die halo_y dbu memory_masters
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    set box [$inst getBBox]
    if {[$box xMin] > [$die xMin] + $dbu} continue
    if {$y >= [$box yMin] - $halo_y * $dbu && $y <= [$box yMax] + $halo_y * $dbu} { return 1 }
  }
  return 0
}

# Keep the east pins clear of the band's via stacks all the way across the band, so that the codes cross it on the pin layer.
set tracks [dict create]
foreach edge {west east} reach [list 1.0 $east_band] {
  foreach layer_name [list $pin_layer $pin_layer_over_macros] {
    dict set tracks $edge $layer_name [free_tracks $edge $layer_name $reach]
  }
}

# Place a port at the free track nearest to height y, on the pin layer, or on the layer above the memories where one stands at the edge.
# Tracks within the spans to avoid, each a pair of heights, are passed over.
proc place_near {edge name y {avoid {}}} {
  global tracks die dbu pin_layer pin_layer_over_macros
  set layer_name [expr {$edge eq "west" && [over_macro $y] ? $pin_layer_over_macros : $pin_layer}]
  set free [dict get $tracks $edge $layer_name]
  set best -1
  set index 0
  foreach track $free {
    set clear 1
    foreach span $avoid {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set clear 0 }
    }
    if {$clear && ($best < 0 || abs($track - $y) < abs([lindex $free $best] - $y))} { set best $index }
    incr index
  }
  if {$best < 0} { error "pins: no free track for $name on $layer_name" }
  set track [lindex $free $best]
  dict set tracks $edge $layer_name [lreplace $free $best $best]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name $name -layer $layer_name -location [list [expr {double($x) / $dbu}] [expr {double($track) / $dbu}]] -force_to_die_boundary
}

# Return the height of the centre of a tile's pin.
proc tile_pin_y {lane pin} {
  set box [[[[ord::get_db_block] findInst "u_tile_$lane"] findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Gather the span of each profile SRAM, halo included.
set profile_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  lappend profile_spans [list [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}

# Return the height for a symbol port: its tile pin's, or the end of a profile SRAM's span on the tile's side where the pin lies beside
# the SRAM. Each SRAM is passed by about 1,100 nets, and a port beside it would add its own wire to the busiest cut.
proc symbol_y {lane pin} {
  global profile_spans
  set y [tile_pin_y $lane $pin]
  set box [[[ord::get_db_block] findInst "u_tile_$lane"] getBBox]
  set tile_middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach span $profile_spans {
    lassign $span low high
    if {$y < $low || $y > $high} continue
    return [expr {$tile_middle > ($low + $high) / 2 ? $high + 1 : $low - 1}]
  }
  return $y
}

# Put each lane's symbol and scan ports on the west edge level with the tile pins they feed, the symbols off the profile SRAMs' spans,
# and its codes on the east edge level with the tile pins that drive them.
set placed {}
set word_bits [expr {[llength [get_ports {sym_data[*]}]] / $lanes}]
set code_bits [expr {[llength [get_ports {dac_code[*]}]] / $lanes}]
set tile_chains [expr {([llength [get_ports {scan_in[*]}]] - 2) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  place_near west "sym_valid\[$lane\]" [symbol_y $lane sym_valid] $profile_spans
  lappend placed "sym_valid\[$lane\]"
  for {set bit 0} {$bit < $word_bits} {incr bit} {
    set name "sym_data\[[expr {$lane * $word_bits + $bit}]\]"
    place_near west $name [symbol_y $lane "sym_data\[$bit\]"] $profile_spans
    lappend placed $name
  }
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    foreach port {scan_in scan_out} {
      set name "$port\[[expr {$lane * $tile_chains + $chain}]\]"
      place_near west $name [tile_pin_y $lane "$port\[$chain\]"]
      lappend placed $name
    }
  }
  place_near east "dac_valid\[$lane\]" [tile_pin_y $lane dac_valid]
  lappend placed "dac_valid\[$lane\]"
  for {set bit 0} {$bit < $code_bits} {incr bit} {
    set name "dac_code\[[expr {$lane * $code_bits + $bit}]\]"
    place_near east $name [tile_pin_y $lane "dac_code\[$bit\]"]
    lappend placed $name
  }
}

# Centre the clocks, resets, ring and the top's own scan ports on the west edge, clk_core at the middle of the die.
set shared [list clk_core clk_ring rst_core_n rst_ring_n ring_in ring_shift ring_update ring_out scan_en]
foreach port {scan_in scan_out} {
  foreach chain [list [expr {$lanes * $tile_chains}] [expr {$lanes * $tile_chains + 1}]] { lappend shared "$port\[$chain\]" }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set step [expr {round(0.48 * $dbu)}]
set index 0
foreach name $shared {
  set offset [expr {($index + 1) / 2 * ($index % 2 ? 1 : -1)}]
  place_near west $name [expr {$middle + $offset * $step}]
  lappend placed $name
  incr index
}

# Stop on a port that got no pin or a pin twice.
if {[llength [lsort -unique $placed]] != [llength $placed]} { error "pins: a port is placed twice" }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pins: [$bterm getName] has no place" }
}
puts "pins: [llength $placed] ports placed"
