# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Place the named ports down one edge, north first, spread evenly over its tracks.
proc place_edge {edge names} {
  global block die dbu pin_layer core_margin
  set layer [[ord::get_db_tech] findLayer $pin_layer]
  set tracks {}
  set low [expr {[$die yMin] + round($core_margin * $dbu)}]
  set high [expr {[$die yMax] - round($core_margin * $dbu)}]
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y >= $low && $y <= $high} { lappend tracks $y }
  }
  set tracks [lsort -integer -decreasing $tracks]
  set count [llength $names]
  if {[llength $tracks] < 2 * $count} { error "pins: $count pins need [expr {2 * $count}] tracks on the $edge edge, which has [llength $tracks]" }
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set step [expr {double([llength $tracks]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set y [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name [lindex $names $index] -layer $pin_layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
  }
  puts "pins: $count on the $edge edge, one every [format %.1f $step] tracks"
}

# Return the bit names of a bus, lowest first.
proc bus_bits {name {first 0} {last ""}} {
  if {$last eq ""} { set last [expr {[llength [get_ports "$name\[*\]"]] - 1}] }
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Spread extra pins evenly between the groups, in order.
proc interleave {groups extras} {
  set names {}
  set taken 0
  set total [llength $extras]
  set count [llength $groups]
  for {set index 0} {$index < $count} {incr index} {
    lappend names {*}[lindex $groups $index]
    set due [expr {($index + 1) * $total / $count}]
    lappend names {*}[lrange $extras $taken [expr {$due - 1}]]
    set taken $due
  }
  return $names
}

# Put pin j of a bus at the middle of quarter j of the edge.
proc insert_by_quarter {names bits} {
  set parts [llength $bits]
  for {set index [expr {$parts - 1}]} {$index >= 0} {incr index -1} {
    set at [expr {int(([llength $names] * (2 * $index + 1)) / (2 * $parts))}]
    set names [linsert $names $at [lindex $bits $index]]
  }
  return $names
}

set symbols [expr {[llength [get_ports {sym_data[*]}]] / 2}]
set codes [expr {[llength [get_ports {dac_code[*]}]] / $symbols}]

# Group the symbol inputs by symbol, so that each output slice reads a short window of the edge.
set symbol_groups {}
for {set k 0} {$k < $symbols} {incr k} {
  set group {}
  foreach bus {sym_data nbr_lo_data nbr_hi_data hist_data} {
    lappend group {*}[bus_bits $bus [expr {2 * $k}] [expr {2 * $k + 1}]]
  }
  lappend symbol_groups $group
}

# Put the symbol before the history word, with its valid, beside symbol 0: only slice 0 reads them.
set history_extra [bus_bits hist_data [expr {2 * $symbols}]]
lset symbol_groups 0 [concat [lrange $history_extra 1 3] [lindex $symbol_groups 0]]

# Spread the broadcast inputs between them, with valids, controls, clock and reset at the middle.
set profile [bus_bits prof_data]
set half [expr {[llength $profile] / 2}]
set middle [list sym_valid nbr_lo_valid nbr_hi_valid [lindex $history_extra 0] ctl_bypass prof_load clk_core rst_core_n scan_en]
set broadcast [concat [lrange $profile 0 [expr {$half - 1}]] $middle [lrange $profile $half end]]
set west [insert_by_quarter [interleave $symbol_groups $broadcast] [bus_bits scan_in]]

# Put the codes in code order, code 0 at the north, with dac_valid at the middle.
set code_groups {}
for {set k 0} {$k < $symbols} {incr k} {
  lappend code_groups [bus_bits dac_code [expr {$codes * $k}] [expr {$codes * $k + $codes - 1}]]
}
set east [insert_by_quarter [insert_by_quarter [concat {*}$code_groups] {dac_valid}] [bus_bits scan_out]]

place_edge west $west
place_edge east $east

# Stop on a port that got no pin or a pin twice.
set placed [concat $west $east]
if {[llength [lsort -unique $placed]] != [llength $placed]} { error "pins: a port is placed twice" }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pins: [$bterm getName] has no place" }
}
