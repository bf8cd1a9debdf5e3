# Scan order by clock arrival

# Return the flops of a chain in order, from scan_in to scan_end.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set found [next_on_chain $net]
    if {![llength $found]} { error "scan order: chain $chain stops after [llength $flops] flops" }
    set inst [[lindex $found 0] getInst]
    if {[string match scan_end_* [$inst getName]]} { return [list $flops $inst] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Remove the repair buffers and inverters that drive nothing once a chain is stitched anew, back to the first cell that drives more.
proc remove_idle_drivers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} continue
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_* [$inst getName]]} continue
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$upstream ne "NULL"} { lappend next $upstream }
    }
    set nets $next
  }
  return $removed
}

# Return the item of a list nearest to a point, by its index.
proc nearest_item {items x y} {
  set best -1
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Stitch each chain again, keeping its flops, so that a shift hop stays on one leaf net of the clock tree wherever it can.
# A hop between registers on different branches of the gated tree needs hold cells for the skew and for the derates on both
# branches, and the chains stitched by location took about 1,850 of them in the tile. A hop on one leaf net shares the whole
# clock path but its last wire, and the flop's own clock-to-output covers its hold. The chain therefore visits the flops of each
# leaf net in one run, nearest first, and goes on to the leaf net whose nearest flop costs least: its distance, plus
# scan_order_late_cost um for each ps by which that net is clocked later than the one before, beyond scan_order_tolerance ps.
# Arrivals are the fast corner's, where hold binds: branches through clock gates and through buffers that the builder balanced
# at the slow corner lie up to 30 ps apart there.
proc order_scan_by_clock {chains} {
  global scan_order_tolerance scan_order_late_cost
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before_length 0.0
  set after_length 0.0
  set late_before 0
  set late_after 0
  set removed 0
  foreach chain $chains {
    lassign [chain_flops $chain] flops end
    set final [lindex $flops end]

    # Gather each flop's place, early clock arrival and leaf net, and the flops of each leaf net.
    set items {}
    set leaves [dict create]
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
      set leaf [[$inst findITerm CLK] getNet]
      set item [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival $leaf]
      lappend items $item
      dict lappend leaves $leaf $item
    }
    set leaf_arrival [dict create]
    dict for {leaf members} $leaves {
      dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 3 }]] / [llength $members]}]
    }

    # Start where the chain starts, at the flop that scan_in reaches first, and walk leaf net by leaf net.
    set first [lindex $items 0]
    set leaf [lindex $first 4]
    set free [dict get $leaves $leaf]
    dict unset leaves $leaf
    set free [lreplace $free [lsearch -exact $free $first] [lsearch -exact $free $first]]
    set order [list $first]
    while {1} {
      # Take the rest of this leaf net, nearest first.
      while {[llength $free]} {
        lassign [lindex $order end] inst x y
        lassign [nearest_item $free $x $y] best
        lappend order [lindex $free $best]
        set free [lreplace $free $best $best]
      }
      if {![dict size $leaves]} break

      # Go on to the leaf net that costs least.
      lassign [lindex $order end] inst x y arrival
      set arrival [dict get $leaf_arrival [lindex $order end 4]]
      set best ""
      dict for {next members} $leaves {
        lassign [nearest_item $members $x $y] index distance
        set cost $distance
        set late [expr {[dict get $leaf_arrival $next] - $arrival - $scan_order_tolerance}]
        if {$late > 0} { set cost [expr {$cost + $late * $scan_order_late_cost}] }
        if {$best eq "" || $cost < $best_cost} {
          set best $next
          set best_cost $cost
          set best_index $index
        }
      }
      set free [dict get $leaves $best]
      dict unset leaves $best
      lappend order [lindex $free $best_index]
      set free [lreplace $free $best_index $best_index]
    }

    # Keep the chain's last flop at its end, where the stitch put it for the chain's end rules.
    set index [lsearch -exact -index 0 $order $final]
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Measure both orders: hop length, and hops that leave their leaf net for one clocked later than the tolerance.
    foreach name {before after} list [list $items $order] {
      set length 0.0
      set late 0
      foreach from [lrange $list 0 end-1] to [lrange $list 1 end] {
        set length [expr {$length + abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
        if {[lindex $to 4] ne [lindex $from 4] && [lindex $to 3] - [lindex $from 3] > $scan_order_tolerance} { incr late }
      }
      set ${name}_length [expr {[set ${name}_length] + $length}]
      incr late_$name $late
      set chain_$name [list $length $late]
    }

    # Thread SI through the new order from the net that feeds the chain today, and end on the chain's end cell.
    set head [[[lindex $items 0 0] findITerm SI] getNet]
    set previous $head
    set idle {}
    foreach item $order {
      set si [[lindex $item 0] findITerm SI]
      set old [$si getNet]
      $si disconnect
      if {$old ne $head} { lappend idle $old }
      $si connect $previous
      set previous [[[lindex $item 0] findITerm QN] getNet]
    }
    # The end cell is kept from repair, so lift that while it moves.
    $end setDoNotTouch 0
    set end_input [$end findITerm A]
    set old [$end_input getNet]
    $end_input disconnect
    $end_input connect $previous
    lappend idle $old
    lassign [lindex $order end] inst x y
    $end setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $end setDoNotTouch 1
    incr removed [remove_idle_drivers [lsort -unique $idle]]
    puts [format "scan order: chain %d, %d flops, hops %.0f um with %d captured late before, %.0f um with %d late after" \
      $chain [llength $order] {*}$chain_before {*}$chain_after]
  }
  puts [format "scan order: %d chains, hops %.0f um with %d late before, %.0f um with %d late after, %d idle repair cells removed" \
    [llength $chains] $before_length $late_before $after_length $late_after $removed]
}
