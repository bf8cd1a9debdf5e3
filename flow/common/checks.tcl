# Checks that stop a stage

# Read the constraints and stop on any name that matches nothing.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*} $messages warning]} {
    error "constraints: $file: $warning"
  }
  puts "check: $file read without warnings"
}

# Stop on unconstrained endpoints, unclocked registers and other gaps.
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  if {[string trim $report] ne ""} {
    puts $report
    error "constraints: check_setup found gaps"
  }
  puts "check: check_setup is clean"
}

# Stop on a supply pin without a net, then on a grid that falls apart.
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "supplies: $open supply pins are unconnected" }
  foreach net {VDD VSS} { check_power_grid -net $net {*}$args }
  puts "check: every supply pin is on the grid"
}

# Stop on a macro that is unplaced, off the grid, outside the core or on another.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macros: $name is not fixed" }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid || $y0 % $grid} { error "macros: $name is off the manufacturing grid" }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { error "macros: $name lies outside the core" }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { error "macros: $name overlaps $other_name" }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "check: [llength $boxes] macros placed legally"
}

# Stop on any flop that has no scan twin in the layout.
proc check_scan_flops {} {
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [string match DFF* [$master getName]]} { incr plain }
  }
  if {$plain} { error "scan: $plain flops are not scan flops" }
  puts "check: every flop is a scan flop"
}

# Find the next pin of a chain on a net, through repair buffers and inverters: {pin inversions} or nothing.
proc next_on_chain {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_end_* [$inst getName]]} { return [list $iterm 0] }
    if {$depth < 32 && [regexp {^(BUF|INV|CKINV|HB)} $master kind]} {
      set found [next_on_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {[llength $found]} { return [list [lindex $found 0] [expr {[lindex $found 1] + [string match *INV $kind]}]] }
    }
  }
  return {}
}

# Trace each chain from scan_in to scan_out. Stop unless every scan flop but the spares lies on one and each chain passes its data on unchanged.
# Write the chains as traced: a flop marked inverted holds the complement of the bit shifted in for it.
proc check_scan_chains {chains file} {
  set block [ord::get_db_block]
  set stitched 0
  set listing [open $file w]
  puts $listing "chain\tposition\tinverted\tinstance"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set length 0
    while {1} {
      set found [next_on_chain $net]
      if {![llength $found]} { error "scan: chain $chain stops after $length flops" }
      lassign $found iterm flips
      incr inversions $flips
      set inst [$iterm getInst]
      if {[string match scan_end_* [$inst getName]]} break
      puts $listing "$chain\t$length\t[expr {$inversions % 2}]\t[$inst getName]"
      incr inversions
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {[[[$inst findITerm Y] getNet] getName] ne [$output getName]} { error "scan: chain $chain does not reach scan_out\[$chain\]" }
    if {$inversions % 2} { error "scan: chain $chain inverts its data" }
    incr stitched $length
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr flops }
  }
  close $listing
  if {$stitched != $flops} { error "scan: $stitched of $flops scan flops lie on the chains" }
  puts "check: $chains chains hold all $flops scan flops and pass their data on unchanged"
}
