# Top scan chains, one for each clock domain

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Return the clock port behind a clock pin, through clock gates, buffers and inverters, or nothing.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Return the net on a pin, with a new one if it has none.
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Split placed pins into groups of at most limit, halving the longer side each time.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]]
}

# Sort the scan flops by the clock port that drives them.
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_domains $clock]} { error "scan: [$inst getName] is clocked by '$clock', which has no chain" }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

set band [expr {round($scan_band_height * $dbu)}]
dict for {clock chain} $scan_domains {
  if {![dict exists $domains $clock]} { error "scan: no scan flops on $clock" }

  # Walk the domain's flops in bands from north to south, west to east in one band and back in the next.
  set keyed {}
  foreach item [dict get $domains $clock] {
    lassign $item inst x y
    set row [expr {([$die yMax] - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

  # End the chain on a flop that the domain's reset clears, so that scan_out is known after reset. No synchronizer stage ends a chain.
  set pattern [dict get $scan_chain_end $clock]
  set last [lsearch -glob [lmap inst $order { $inst getName }] $pattern]
  if {$last < 0} { error "scan: no flop matches $pattern on $clock" }
  set moved [lindex $order $last]
  set order [concat [lreplace $order $last $last] [list $moved]]

  # Thread SI from scan_in through each flop's QN.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  # Free scan_out of the constant that the netlist gave it, and drop the tie cell if nothing else reads it.
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"} }]
    odb::dbInst_destroy $driver
    foreach net $inputs {
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads [llength [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? 1 : [continue]} }]]
      if {$loads} continue
      foreach pin [$net getITerms] { odb::dbInst_destroy [$pin getInst] }
      odb::dbNet_destroy $net
    }
  }

  # Each flop inverts, as SDFH has only QN: an odd chain ends on an inverter, so scan_out repeats scan_in.
  set end_master [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set end [odb::dbInst_create $block [$db findMaster $end_master] "scan_end_$chain"]
  [$end findITerm A] connect $previous
  [$end findITerm Y] connect $output
  lassign [[lindex $order end] getLocation] x y
  $end setLocation $x $y
  $end setPlacementStatus PLACED
  puts "scan: chain $chain on $clock has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName], ends on $end_master"
}

# gather the test enables of flops, clock gates and tiles
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} {
    set pin [$inst findITerm SE]
  } elseif {[$master isBlock] && [$master findMTerm scan_en] ne "NULL"} {
    set pin [$inst findITerm scan_en]
  } else {
    continue
  }
  $pin disconnect
  lassign [$pin getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  lappend sinks [list $pin $x $y]
}

# Drive the test enables through a tree of buffers, grouped by location.
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
  set drivers {}
  set index 0
  foreach group [split_by_place $sinks $scan_fanout] {
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
    # Name the net apart from its buffer, as a Verilog reader refuses a cell and a wire of one name.
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach item $group { [lindex $item 0] connect $net }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set sinks $drivers
  incr level
}
set root [[$block findBTerm scan_en] getNet]
foreach item $sinks { [lindex $item 0] connect $root }
puts "scan: scan_en drives [llength $sinks] pins through $buffers buffers on $level levels"
global_connect

# Keep later repairs from taking the scan cells apart.
set_dont_touch [get_cells {scan_end_* scan_en_tree_*}]
