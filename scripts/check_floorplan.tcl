# Floorplan and scan check of a placed level

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {$level ni {tile top}} {
  puts "FAIL check: CHECK_LEVEL is '$level', not tile or top"
  exit 1
}
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
puts "check: $design from '$def_file'"

# views and layout
set views [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend views $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "top"} {
  foreach master $memory_masters {
    lappend views $platform/lef/$master.lef
  }
  lappend views $tile_lef
}
foreach file [concat $views [list $def_file]] {
  if {![file readable $file]} {
    puts "FAIL check: cannot read '$file'"
    exit 1
  }
}
foreach file $views {
  read_lef $file
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$block getName] ne $design} {
  puts "FAIL check: the DEF holds [$block getName], not $design"
  exit 1
}

# Return a length in microns.
proc um {length} {
  return [expr {double($length) / $::dbu}]
}

# Return the box around all pin shapes of a port, as xMin yMin xMax yMax.
proc pin_box {bterm} {
  set xs {}
  set ys {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {![llength $xs]} { return {} }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Return the die edge that a box touches.
proc die_edge {box} {
  global die
  if {![llength $box]} { return unplaced }
  lassign $box x0 y0 x1 y1
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  return inside
}

# Return the height of a port's pin centre.
proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set box [pin_box $bterm]
  if {![llength $box]} { error "$name has no pin" }
  return [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}

# Return the number of bits of a port bus.
proc bus_width {name} {
  set width 0
  while {[[ord::get_db_block] findBTerm "$name\[$width\]"] ne "NULL"} { incr width }
  return $width
}

# Return a tile instance, checked against the tile master.
proc tile_instance {lane} {
  global tile_master
  set inst [[ord::get_db_block] findInst "u_tile_$lane"]
  if {$inst eq "NULL"} { error "no instance u_tile_$lane" }
  if {[[$inst getMaster] getName] ne $tile_master} { error "u_tile_$lane is a [[$inst getMaster] getName]" }
  return $inst
}

# Return whether a master is a flop, a scan flop or a buffer, by the kit's cell names.
proc is_flop {master} { return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]] }
proc is_scan_flop {master} { return [regexp {^SDF} [$master getName]] }
proc is_buffer {master} { return [regexp {^(BUF|HB[0-9]|INV)} [$master getName]] }

# Follow a net through buffers and inverters, and return the input pins and output ports it reaches whose names match,
# each with the number of inversions on the way modulo 2.
proc scan_loads {start patterns} {
  set found {}
  set pending [list [list $start 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending [list $output [expr {$inverted ^ [string match INV* [$master getName]]}]] }
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend found [list $iterm $inverted] }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} { lappend found [list $bterm $inverted] }
      }
    }
  }
  return $found
}

# Return whether a scan load is a port rather than a pin.
proc is_port {term} {
  return [string match *_p_odb__dbBTerm $term]
}

# Return the net that a flop drives.
proc flop_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Measure the standard cells against the floorplan's utilization.
proc check_utilization {} {
  global level block die tap_cell
  # Fail above 75%, where too few free sites remain for the clock tree and the hold buffers that follow placement.
  set ceiling 75.0
  set cells 0.0
  set memories 0.0
  if {$level eq "tile"} {
    set planned 58.0
    set floorplan [expr {100.0 * $::utilization}]

    # Count every standard cell but the taps over the core, which the rows span.
    set xs {}
    set ys {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { error "the DEF has no rows" }
    set width [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getName] eq $tap_cell} continue
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set placed [expr {100.0 * $cells / ($width * $height)}]
    set value [format "placed %.1f%% (%.1f um2 of cells in a %.3f x %.3f um core), floorplan %.1f%%" $placed $cells $width $height $floorplan]
  } else {
    set planned 52.0
    set floorplan [expr {100.0 * $::strip_utilization}]

    # Count the top's standard cells west of the tiles, but the taps, and the memories over the strip, which runs the die's height.
    set column_west [$die xMax]
    for {set lane 0} {$lane < $::lanes} {incr lane} {
      set column_west [expr {min($column_west, [[[tile_instance $lane] getBBox] xMin])}]
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master getName] in $::memory_masters} {
        set memories [expr {$memories + $area}]
      } elseif {![$master isBlock] && [$master getName] ne $tap_cell && [[$inst getBBox] xMax] <= $column_west} {
        set cells [expr {$cells + $area}]
      }
    }
    set width [um [expr {$column_west - [$die xMin]}]]
    set height [um [$die dy]]
    set placed [expr {100.0 * ($cells + $memories) / ($width * $height)}]
    set value [format "placed %.1f%% (%.1f um2 of cells and %.1f um2 of memories in a %.3f x %.3f um strip), floorplan %.1f%%" \
      $placed $cells $memories $width $height $floorplan]
  }
  set ok [expr {abs($floorplan - $planned) <= 1.0 && $placed <= $ceiling}]
  return [list $ok $value [format "floorplan %.0f%% within 1 point, placed at most %.0f%%" $planned $ceiling] {}]
}

# Hold the die or the tiles to the planned outline.
proc check_outline {} {
  global level die
  set problems {}
  if {$level eq "tile"} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set planned [expr {1.0 / $::aspect}]
    foreach {label figure} [list placed $ratio floorplan $planned] {
      if {$figure < 1.8 || $figure > 2.2} { lappend problems [format "%s width to height %.3f" $label $figure] }
    }
    set value [format "die %.3f x %.3f um, %.3f to 1 (floorplan %.3f to 1)" [um [$die dx]] [um [$die dy]] $ratio $planned]
    return [list [expr {![llength $problems]}] $value "1.8 to 2.2 to 1, long side east-west" $problems]
  }

  # Keep the tiles' west edges west, lane 0 at the north and every east edge near the die's.
  set channels {}
  set gaps {}
  for {set lane 0} {$lane < $::lanes} {incr lane} {
    set inst [tile_instance $lane]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "u_tile_$lane is [$inst getOrient], which turns its west edge away" }
    set gap [um [expr {[$die xMax] - [$box xMax]}]]
    lappend gaps $gap
    if {$gap < 0 || $gap > 5.0} { lappend problems [format "u_tile_%d east edge %.3f um inside the die" $lane $gap] }
    if {$lane > 0} {
      set channel [um [expr {$north_edge - [$box yMax]}]]
      lappend channels $channel
      if {$channel <= 0} { lappend problems [format "u_tile_%d is not south of u_tile_%d" $lane [expr {$lane - 1}]] }
      if {$channel > 10.0} { lappend problems [format "channel above u_tile_%d is %.3f um" $lane $channel] }
    }
    set north_edge [$box yMin]
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} { incr count }
  }
  if {$count != $::lanes} { lappend problems "$count tiles for $::lanes lanes" }
  set value [format "%d tiles north to south, channels %.3f to %.3f um, east edges %.3f to %.3f um inside the die" $count \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
  return [list [expr {![llength $problems]}] $value "lane order north to south, channels at most 10 um, east edges within 5 um of the die's" $problems]
}

# Keep rows and cells out of every macro's halo.
proc check_keepouts {} {
  global block
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {![llength $macros]} { return [list 1 "no macros in $::design" "halo free of rows and cells" {}] }
  if {![info exists ::halo_x] || ![info exists ::halo_y]} { error "the settings give no halo for [llength $macros] macros" }

  # Widen each macro by its halo.
  set halo_x [expr {round($::halo_x * $::dbu)}]
  set halo_y [expr {round($::halo_y * $::dbu)}]
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }

  # Gather the rows and placed cells.
  set shapes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend shapes [list "row [$row getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend shapes [list "cell [$inst getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set problems {}
  set rows 0
  set cells 0
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    foreach zone $zones {
      lassign $zone macro zx0 zy0 zx1 zy1
      if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
        if {[string match row* $name]} { incr rows } else { incr cells }
        lappend problems "$name within the halo of $macro"
      }
    }
  }
  set value "[llength $macros] macros, $rows rows and $cells cells within their halos"
  return [list [expr {!($rows + $cells)}] $value [format "halo %.3f um east-west and %.3f um north-south free" $::halo_x $::halo_y] $problems]
}

# Hold every port to its edge, and to its order or rows.
proc check_pin_sides {} {
  global level block
  set east_ports [expr {$level eq "tile" ? {dac_* scan_out*} : {dac_*}}]
  set problems {}
  set sides [dict create west 0 east 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected west
    foreach pattern $east_ports {
      if {[string match $pattern $name]} { set expected east }
    }
    set edge [die_edge [pin_box $bterm]]
    dict incr sides $edge
    if {$edge ne $expected} { lappend problems "$name on the $edge edge, not the $expected" }
  }
  set counts [join [lmap {edge count} $sides { expr {$count ? "$count $edge" : [continue]} }] ", "]

  if {$level eq "tile"} {
    # Keep symbol k of every input bus north of symbol k+1, and code k north of code k+1.
    set symbols [expr {[bus_width sym_data] / 2}]
    set codes [expr {[bus_width dac_code] / $symbols}]
    set groups {}
    for {set k 0} {$k < $symbols} {incr k} {
      set heights {}
      foreach bus {sym_data nbr_lo_data nbr_hi_data hist_data} {
        foreach bit [list [expr {2 * $k}] [expr {2 * $k + 1}]] { lappend heights [pin_y "$bus\[$bit\]"] }
      }
      set code_heights {}
      for {set bit [expr {$codes * $k}]} {$bit < $codes * ($k + 1)} {incr bit} { lappend code_heights [pin_y "dac_code\[$bit\]"] }
      lappend groups [list $heights $code_heights]
    }
    for {set k 1} {$k < $symbols} {incr k} {
      lassign [lindex $groups [expr {$k - 1}]] north_inputs north_codes
      lassign [lindex $groups $k] inputs codes_here
      if {[tcl::mathfunc::max {*}$inputs] >= [tcl::mathfunc::min {*}$north_inputs]} { lappend problems "symbol $k inputs reach north of symbol [expr {$k - 1}]" }
      if {[tcl::mathfunc::max {*}$codes_here] >= [tcl::mathfunc::min {*}$north_codes]} { lappend problems "code $k reaches north of code [expr {$k - 1}]" }
    }
    set value "$counts, symbols and codes 0 to [expr {$symbols - 1}] checked north to south"
    set target "dac_* and scan_out east, all other ports west, symbol and code 0 northmost"
  } else {
    # Keep each lane's symbols and codes within its tile's rows, widened by half a channel.
    set margin [expr {round($::tile_channel / 2 * $::dbu)}]
    set word_bits [expr {[bus_width sym_data] / $::lanes}]
    set code_bits [expr {[bus_width dac_code] / $::lanes}]
    set outside 0
    for {set lane 0} {$lane < $::lanes} {incr lane} {
      set box [[tile_instance $lane] getBBox]
      set names [list "sym_valid\[$lane\]" "dac_valid\[$lane\]"]
      for {set bit 0} {$bit < $word_bits} {incr bit} { lappend names "sym_data\[[expr {$lane * $word_bits + $bit}]\]" }
      for {set bit 0} {$bit < $code_bits} {incr bit} { lappend names "dac_code\[[expr {$lane * $code_bits + $bit}]\]" }
      foreach name $names {
        set y [pin_y $name]
        if {$y < [$box yMin] - $margin || $y > [$box yMax] + $margin} {
          incr outside
          lappend problems [format "%s at y %.3f um, outside the rows of u_tile_%d" $name [um $y] $lane]
        }
      }
    }
    set value "$counts, $outside lane ports outside their tile's rows"
    set target [format "dac_* east, all other ports west, sym_* and dac_* within %.3f um of their tile's rows" [expr {$::tile_channel / 2}]]
  }
  return [list [expr {![llength $problems]}] $value $target $problems]
}

# Hold the memories to their column, facing east, in pair order.
proc check_macro_orientation {} {
  global level block die
  if {$level eq "tile"} {
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
    return [list [expr {![llength $macros]}] "[llength $macros] macros in $::design" "no memories in the tile" [lmap name $macros { set name "$name is a macro" }]]
  }

  # Sort the memories north to south.
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::memory_masters} { lappend memories [list [[$inst getBBox] yMax] $inst] }
  }
  set memories [lmap item [lsort -integer -decreasing -index 0 $memories] { lindex $item 1 }]
  set pairs [expr {$::lanes / 2}]
  set problems {}
  if {[llength $memories] != $::lanes + $pairs} { lappend problems "[llength $memories] memories, not [expr {$::lanes + $pairs}]" }

  # Within a pair, north to south: the even lane's regfile, the pair's SRAM, the odd lane's regfile.
  set expected {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend expected [list hist [expr {2 * $pair}] $pair] [list prof $pair $pair] [list hist [expr {2 * $pair + 1}] $pair]
  }
  set reach [expr {round($::halo_x * $::dbu)}]
  set halo_y [expr {round($::halo_y * $::dbu)}]
  set orients {}
  set order {}
  foreach inst $memories item $expected {
    if {$inst eq ""} break
    set name [$inst getName]
    set box [$inst getBBox]
    dict incr orients [$inst getOrient]
    lappend order [regsub {^u_([a-z]+_[0-9]+).*$} $name {\1}]

    # Put it against the west edge, no further than a halo from it.
    if {[$box xMin] - [$die xMin] > $reach} { lappend problems [format "%s stands %.3f um from the west edge" $name [um [expr {[$box xMin] - [$die xMin]}]]] }

    # Face every signal pin east: its shape reaches the memory's east side.
    set pins 0
    set facing 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      incr pins
      if {[[$iterm getBBox] xMax] >= [$box xMax] - round(0.1 * $::dbu)} { incr facing }
    }
    if {$facing != $pins} { lappend problems "$name is [$inst getOrient], [expr {$pins - $facing}] of $pins signal pins face away from the east" }

    # Match the pair order and stay within the pair's two tiles.
    if {$item eq ""} continue
    lassign $item kind number pair
    if {![regexp "^u_${kind}_${number}(\[^0-9\]|\$)" $name]} { lappend problems "$name stands where u_${kind}_$number belongs" }
    set north [[[tile_instance [expr {2 * $pair}]] getBBox] yMax]
    set south [[[tile_instance [expr {2 * $pair + 1}]] getBBox] yMin]
    if {[$box yMax] > $north + $halo_y || [$box yMin] < $south - $halo_y} { lappend problems "$name reaches beyond the rows of u_tile_[expr {2 * $pair}] and u_tile_[expr {2 * $pair + 1}]" }
  }
  set value "[llength $memories] memories ([join [lmap {orient count} $orients { set orient "$count $orient" }] ", "]), north to south [join $order { }]"
  return [list [expr {![llength $problems]}] $value "against the west edge, pins facing east (MY), per pair u_hist_2k, u_prof_k, u_hist_2k+1" $problems]
}

# Return whether an instance is a spare cell, which stays off the chains with its inputs tied until a change takes it.
proc is_spare {inst} { return [string match spare_* [$inst getName]] }

# Walk every chain from scan_in to scan_out, and hold every test enable to scan_en.
proc check_chains {} {
  global block
  set problems {}
  set flops {}
  set plain 0
  set unstitched 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [is_spare $inst]} continue
    if {![is_scan_flop $master]} {
      incr plain
      lappend problems "[$inst getName] is a [$master getName], not a scan flop"
      continue
    }
    lappend flops $inst
    set si [[$inst findITerm SI] getNet]
    if {$si ne "NULL" && $si eq [flop_output $inst]} { incr unstitched }
  }
  set chains [bus_width scan_in]
  if {!$chains} { error "no scan_in ports" }
  if {[bus_width scan_out] != $chains} { lappend problems "[bus_width scan_out] scan_out ports for $chains scan_in ports" }

  # Follow each chain through flops and tiles to its scan_out. At the top, chain j of u_tile_i is chain i * tile_chains + j.
  set tile_chains 0
  if {$::level eq "top"} {
    while {[[[ord::get_db] findMaster $::tile_master] findMTerm "scan_in\[$tile_chains\]"] ne "NULL"} { incr tile_chains }
  }
  set on_chain [dict create]
  set lengths {}
  set through_tiles 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set tiles {}
    set end "open"
    while {$net ne "NULL"} {
      set loads [lmap item [scan_loads $net {SI scan_in* scan_out*}] { lindex $item 0 }]
      if {[llength $loads] != 1} {
        set end [expr {[llength $loads] ? "a fork to [llength $loads] pins" : "open"}]
        break
      }
      set term [lindex $loads 0]
      if {[is_port $term]} {
        set end [$term getName]
        break
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} {
        set pin [[$term getMTerm] getName]
        lappend tiles "[$inst getName]/$pin"
        set next [$inst findITerm [string map {scan_in scan_out} $pin]]
        set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
        continue
      }
      if {![is_scan_flop [$inst getMaster]]} {
        set end "SI of [$inst getName], a [[$inst getMaster] getName]"
        break
      }
      if {[dict exists $on_chain [$inst getName]]} {
        set end "a loop at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [flop_output $inst]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends on $end after $length flops" }
    if {[llength $tiles]} {
      incr through_tiles
      set lane [expr {$tile_chains ? $chain / $tile_chains : -1}]
      set expected "u_tile_$lane/scan_in\[[expr {$tile_chains ? $chain % $tile_chains : -1}]\]"
      if {$tiles ne [list $expected]} { lappend problems "chain $chain runs through [join $tiles { }], not $expected" }
    } elseif {!$length} {
      lappend problems "chain $chain has no flops"
    }
    lappend lengths [expr {[llength $tiles] ? "tile" : $length}]
  }
  set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
  if {$off_chain} { lappend problems "$off_chain of [llength $flops] scan flops are on no chain" }

  # Hold the SE pin of every scan flop and clock gate, and every tile's scan_en, to scan_en through buffers and an even number of inverters.
  set enabled [dict create]
  foreach item [scan_loads [[$block findBTerm scan_en] getNet] {SE scan_en}] {
    lassign $item term inverted
    if {![is_port $term] && !$inverted} { dict set enabled [[$term getInst] getName] 1 }
  }
  set gates 0
  set loose 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst]} continue
    if {[string match ICG* [$master getName]]} {
      incr gates
    } elseif {![is_scan_flop $master] && !([$master isBlock] && [$master findMTerm scan_en] ne "NULL")} {
      continue
    }
    if {![dict exists $enabled [$inst getName]]} {
      incr loose
      lappend problems "test enable of [$inst getName] is not on scan_en"
    }
  }

  set own [lmap length $lengths { expr {$length eq "tile" ? [continue] : $length} }]
  set value [format "%d chains, %d through tiles, own flops per chain %s, %d of %d scan flops on a chain, %d plain flops, %d test enables off scan_en (%d clock gates)" \
    $chains $through_tiles [expr {[llength $own] ? [join $own { }] : "none"}] [dict size $on_chain] [llength $flops] $plain $loose $gates]
  if {![dict size $on_chain] && $unstitched} { set value "not stitched, $unstitched scan flops read their own output, $value" }
  return [list [expr {![llength $problems]}] $value "every chain from scan_in to scan_out with flops of its own or a tile's, every flop a scan flop on a chain, every SE on scan_en" $problems]
}

# Hold signals to the top routing layer and supplies to theirs.
proc check_routing_layers {} {
  global level block tech
  set limit [expr {$level eq "tile" ? "M6" : "M7"}]
  set top_level [[$tech findLayer $limit] getRoutingLevel]
  set problems {}

  # the flow's layer settings
  foreach {label range} [list signal $::signal_layers clock $::clock_layers] {
    if {![regexp {^M[0-9]+-(M[0-9]+)$} $range -> highest]} { error "cannot read the $label layers '$range'" }
    if {$label eq "signal" && $highest ne $limit} {
      lappend problems "signal layers $range end on $highest, not $limit"
    } elseif {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
      lappend problems "$label layers $range reach above $limit"
    }
  }

  # Gather the layers of signal pins, signal wires and supply shapes.
  set pin_layers [dict create]
  set wire_layers [dict create]
  set supply_layers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        dict set pin_layers [$layer getName] 1
        if {[$layer getRoutingLevel] > $top_level} { lappend problems "pin [$bterm getName] on [$layer getName]" }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  set routed 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {$supply} {
          dict set supply_layers [$layer getName] 1
          if {$level eq "tile" && [$layer getRoutingLevel] > $top_level} { lappend problems "supply [$net getName] on [$layer getName]" }
        } else {
          dict set wire_layers [$layer getName] 1
          if {[$layer getRoutingLevel] > $top_level} { lappend problems "special wire of [$net getName] on [$layer getName]" }
        }
      }
    }
    set wire [$net getWire]
    if {$supply || $wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {$layer eq "NULL"} continue
      dict set wire_layers [$layer getName] 1
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }

  # Lay the top's M8 and M9 straps on both supplies.
  if {$level eq "top"} {
    foreach net_name {VDD VSS} {
      set layers {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] }
        }
      }
      foreach layer_name {M8 M9} {
        if {$layer_name ni $layers} { lappend problems "$net_name has no straps on $layer_name" }
      }
    }
  }

  set value [format "signal layers %s, pins on %s, %d routed nets%s, supplies on %s" $::signal_layers \
    [lsort -dictionary [dict keys $pin_layers]] $routed [expr {[dict size $wire_layers] ? " on [lsort -dictionary [dict keys $wire_layers]]" : ""}] \
    [lsort -dictionary [dict keys $supply_layers]]]
  set target [expr {$level eq "tile" ? "signals and supplies up to M6" : "signals up to M7, supply straps on M8 and M9"}]
  return [list [expr {![llength $problems]}] $value $target $problems]
}

# Run each item. An item that cannot run fails.
set items {utilization outline keepouts pin_sides macro_orientation chains routing_layers}
set failed {}
foreach name $items {
  if {[catch { check_$name } result]} {
    set result [list 0 "could not run: $result" "a result" {}]
  }
  lassign $result ok value target problems
  foreach problem [lrange $problems 0 9] {
    puts "  $name: $problem"
  }
  if {[llength $problems] > 10} { puts "  $name: and [expr {[llength $problems] - 10}] more" }
  puts [format "%-4s %-17s %s (target: %s)" [expr {$ok ? "PASS" : "FAIL"}] $name $value $target]
  if {!$ok} { lappend failed $name }
}

if {[llength $failed]} {
  puts "check: $design FAILED [llength $failed] of [llength $items] items: [join $failed {, }]"
  exit 1
}
puts "check: $design passed all [llength $items] items"
exit 0
