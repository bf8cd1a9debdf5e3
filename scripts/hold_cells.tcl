# Hold cells by group

# Return whether a cell is the buffer that the flow put on an input port, which reads the port straight.
proc is_port_buffer {inst} {
  if {[string match hold* [$inst getName]]} { return 0 }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  foreach bterm [[$input getNet] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

# Return whether a cell is a spare cell that no change has taken: a free cell of the level's spare list where one was read,
# else any spare_ cell. A used spare keeps its name and counts as a cell of the function.
proc is_free_spare {inst} {
  global spare_use
  set name [$inst getName]
  if {[info exists spare_use]} { return [expr {[dict exists $spare_use $name] && [dict get $spare_use $name] eq "free"}] }
  return [string match spare_* $name]
}

# A hold cell is a buffer that hold repair inserted (hold*), or one of the kit's delay cells elsewhere. A port's own buffer is
# no hold cell, even where hold repair sized it as a delay cell, since every input that switches has one. Free spare cells
# never count.
proc is_hold_cell {inst} {
  set name [$inst getName]
  if {[is_free_spare $inst]} { return 0 }
  if {[string match hold* $name]} { return 1 }
  return [expr {[string match HB*xp67* [[$inst getMaster] getName]] && ![is_port_buffer $inst]}]
}

# Return the first loads past a chain of hold cells: {kind name pin} with kind cell, block or port.
proc hold_loads {inst {depth 0}} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName] {}] }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[is_hold_cell $next] && $depth < 64} {
        lappend loads {*}[hold_loads $next [expr {$depth + 1}]]
        continue
      }
      set kind [expr {[[$next getMaster] isBlock] ? "block" : "cell"}]
      lappend loads [list $kind [$next getName] [[$load getMTerm] getName]]
    }
  }
  return $loads
}

# Return the first driver ahead of a chain of hold cells: {kind name pin}, or {port NAME {}}.
proc hold_driver {inst {depth 0}} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] {}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set previous [$driver getInst]
    if {[is_hold_cell $previous] && $depth < 64} { return [hold_driver $previous [expr {$depth + 1}]] }
    return [list cell [$previous getName] [[$driver getMTerm] getName]]
  }
  return {}
}

# Return the registers, macro pins and output ports that a logic cell feeds, as loads. The netlist is flat, so a hold cell into
# logic is grouped by the registers behind it. Search at most 24 levels deep, and keep each cell's answer for the next.
proc cone_endpoints {inst {depth 0}} {
  global cone_cache
  set name [$inst getName]
  if {[info exists cone_cache($name)]} { return $cone_cache($name) }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] {}] }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      set master [$next getMaster]
      if {[$master isBlock]} {
        lappend found [list block [$next getName] [[$load getMTerm] getName]]
      } elseif {[$master isSequential]} {
        lappend found [list cell [$next getName] [[$load getMTerm] getName]]
      } elseif {$depth < 24} {
        lappend found {*}[cone_endpoints $next [expr {$depth + 1}]]
      }
    }
  }
  set found [lsort -unique $found]
  set cone_cache($name) $found
  return $found
}

# Return a load as the endpoints it reaches: itself at a register, macro or port, else those of its logic cone.
proc load_endpoints {load block} {
  lassign $load kind name
  if {$kind ne "cell"} { return [list $load] }
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} { return [list $load] }
  return [cone_endpoints $inst]
}

# Return whether a driver is an input port or the buffer that repair put at one.
proc from_port {driver block} {
  lassign $driver kind name
  if {$kind eq "port"} { return 1 }
  if {$kind ne "cell"} { return 0 }
  set inst [$block findInst $name]
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

# Return whether a load is a scan input: a flop's SI, a tile's scan_in or a scan_out port.
proc scan_load {load} {
  lassign $load kind name pin
  switch $kind {
    cell { return [expr {$pin eq "SI"}] }
    block { return [string match scan_in* $pin] }
    port { return [string match scan_out* $name] }
  }
  return 0
}

# group order of each level
set hold_groups(tile) {ports operands slices output bypass control other}
set hold_groups(top) {dac_code_ports tile_inputs memories input_registers feeders loader config_ring other}

# Return a load's group. A tile's chain from an input port, or from the buffer at the port, belongs to the ports whatever it loads,
# as its hold need comes from the zero hold budget of the port. The tile's codes out belong to its output stage.
proc load_group {level load port_chain} {
  lassign $load kind name pin
  if {$level eq "tile"} {
    if {$port_chain} { return ports }
    if {$kind eq "port"} { return [expr {[string match dac_* $name] ? "output" : "other"}] }
    switch -glob -- $name {
      u_operands.* { return operands }
      slice* { return slices }
      u_output.* { return output }
      u_bypass.* { return bypass }
      u_control.* - u_input.* - u_coefficients.* { return control }
    }
    return other
  }
  if {$kind eq "port"} { return [expr {[string match dac_code* $name] ? "dac_code_ports" : "other"}] }
  switch -glob -- $name {
    u_tile_* { return [expr {$kind eq "block" ? "tile_inputs" : "other"}] }
    u_hist_* - u_prof_* { return memories }
    u_input_regs* { return input_registers }
    u_feeder* { return feeders }
    u_loader* { return loader }
    u_config* - u_ring* { return config_ring }
  }
  return other
}

# Classify every hold cell of the loaded block: a dict from cell name to {group kind driver loads}. A cell whose loads fall in
# several groups takes the first in the level's order. It is on a scan hop when every load is a scan input.
proc classify_hold_cells {level} {
  global hold_groups
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    set loads [hold_loads $inst]
    set driver [hold_driver $inst]
    set port_chain [expr {$level eq "tile" && [from_port $driver $block]}]
    set rank [llength $hold_groups($level)]
    set scan [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {![scan_load $load]} { set scan 0 }
      foreach endpoint [load_endpoints $load $block] {
        set rank [expr {min($rank, [lsearch $hold_groups($level) [load_group $level $endpoint $port_chain]])}]
      }
    }
    if {$rank >= [llength $hold_groups($level)]} { set rank end }
    set group [lindex $hold_groups($level) $rank]
    dict set cells [$inst getName] [list $group [expr {$scan ? "scan" : "functional"}] $driver $loads]
  }
  return $cells
}

# Count the cells of each group and write them as a table.
proc write_hold_table {level cells file} {
  global hold_groups
  foreach group $hold_groups($level) {
    set count($group) 0
    set scan($group) 0
  }
  dict for {name entry} $cells {
    lassign $entry group kind
    incr count($group)
    if {$kind eq "scan"} { incr scan($group) }
  }
  set table [open $file w]
  puts $table "group\tcells\tscan_hops\tfunctional"
  foreach group $hold_groups($level) {
    puts $table "$group\t$count($group)\t$scan($group)\t[expr {$count($group) - $scan($group)}]"
    puts [format "hold cells: %-16s %5d, %5d on scan hops, %5d on functional paths" $group $count($group) $scan($group) \
      [expr {$count($group) - $scan($group)}]]
  }
  close $table
}

# Count on its own only when given a database, since the diagnosis sources this file for its procedures.
if {[info exists ::env(HOLD_DB)]} {
  set_thread_count 4
  set level $::env(HOLD_LEVEL)
  if {$level ni {tile top}} { error "hold cells: level '$level' is neither tile nor top" }
  puts "hold cells: reading the $level from $::env(HOLD_DB)"
  read_db $::env(HOLD_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "hold cells: no block in $::env(HOLD_DB)" }
  puts "hold cells: [llength [$block getInsts]] instances in [$block getName]"

  # Take the level's spare table of name and use, where given, and match it to the database both ways.
  if {[info exists ::env(HOLD_SPARES)] && $::env(HOLD_SPARES) ne ""} {
    set spare_use [dict create]
    set file [open $::env(HOLD_SPARES)]
    foreach line [split [string trimright [read $file] \n] \n] {
      lassign [split $line \t] name use
      dict set spare_use $name $use
    }
    close $file
    set problems {}
    dict for {name use} $spare_use {
      if {[$block findInst $name] eq "NULL"} { lappend problems "$name of the spare list is not in the database" }
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match spare_* $name] && ![dict exists $spare_use $name]} { lappend problems "$name of the database is not in the spare list" }
    }
    foreach problem [lrange $problems 0 4] {
      puts "hold cells: spare list mismatch: $problem"
    }
    if {[llength $problems]} { error "hold cells: the spare list and the database differ in [llength $problems] cells" }
  }

  set cells [classify_hold_cells $level]
  set delay_cells 0
  set port_delays 0
  set spares 0
  set used_spares 0
  foreach inst [$block getInsts] {
    if {[is_free_spare $inst]} { incr spares; continue }
    if {[string match spare_* [$inst getName]]} { incr used_spares }
    if {![string match HB*xp67* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} continue
    if {[is_port_buffer $inst]} { incr port_delays } else { incr delay_cells }
  }
  set scan_cells [llength [lmap {name entry} $cells { expr {[lindex $entry 1] eq "scan" ? $name : [continue]} }]]
  puts "hold cells: [dict size $cells] traced, [expr {[dict size $cells] - $delay_cells}] named hold*, $delay_cells other delay cells, $spares free spare cells left out, $used_spares used spare cells counted as the function's"
  write_hold_table $level $cells $::env(HOLD_OUT)
  puts "hold cells: total [dict size $cells], $scan_cells on scan hops, [expr {[dict size $cells] - $scan_cells}] on functional paths, $port_delays port buffers sized as delay cells"
}
