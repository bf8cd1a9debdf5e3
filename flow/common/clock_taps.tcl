# Clock taps

# Return the mean late arrival of a clock at the clock pins of the scan flops.
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*" *] -filter "direction==input"] {
    if {![get_property $pin is_clock] || $clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} { error "clock taps: $clock reaches no register" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Connect a tap buffer to a net of the tree and stand it beside that net's driver, so that the branches
# already balanced below the net see one short stub.
proc tap_tree {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
  }
  estimate_parasitics -placement
}

# Return the clock pin of the first register behind a clock gate.
proc register_behind {gate} {
  set net [[$gate findITerm GCLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} { return [get_pins [$inst getName]/CLK] }
      if {[regexp {^(BUF|INV)} $master]} { set next [[$inst findITerm Y] getNet] }
    }
    if {$next eq ""} break
    set net $next
  }
  error "clock taps: no register behind [$gate getName]"
}

# Feed a clock gate through a tap buffer of its own from the level of the tree whose registers arrive nearest to target.
# Climb only through buffers, so that the gate never moves behind another gate. Given a window {early late} in ps about the
# target, take the nearest level within it, or else the latest level before it with up to four buffers in series behind the
# tap until the registers arrive within it. Return the net and the arrival taken.
proc lead_gate {gate target buffer_cell name {window {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set register [register_behind $gate]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set tap [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$gate getName]/CLK] -location $location \
    -buffer_name clkbuf_$name -net_name clknet_$name]
  set tap [$block findInst [get_full_name $tap]]
  set choices {}
  while {1} {
    tap_tree $tap $net
    set arrival [get_property $register arrival_max_rise]
    lappend choices [list [expr {abs($arrival - $target)}] $net $arrival]
    set upstream [$net getFirstOutput]
    if {$arrival <= $target || $upstream eq "NULL" || ![regexp {^BUF} [[[$upstream getInst] getMaster] getName]]} break
    set net [[[$upstream getInst] findITerm A] getNet]
  }
  set delays 0
  if {[llength $window]} {
    lassign $window early late
    set within [lmap choice $choices { expr {[lindex $choice 2] >= $target - $early && [lindex $choice 2] <= $target + $late ? $choice : [continue]} }]
    set before [lmap choice $choices { expr {[lindex $choice 2] < $target - $early ? $choice : [continue]} }]
    if {[llength $within]} {
      set choices $within
    } elseif {[llength $before]} {
      lassign [lindex [lsort -real -decreasing -index 2 $before] 0] miss net arrival
      tap_tree $tap $net
      while {$arrival < $target - $early && $delays < 4} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$gate getName]/CLK] -location $location \
          -buffer_name clkbuf_${name}_delay$delays -net_name clknet_${name}_delay$delays
        estimate_parasitics -placement
        set arrival [get_property $register arrival_max_rise]
        incr delays
      }
      return [list $net $arrival]
    }
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] miss net arrival
  tap_tree $tap $net
  return [list $net $arrival]
}
