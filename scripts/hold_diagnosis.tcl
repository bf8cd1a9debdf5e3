# Hold cell diagnosis at the fast corner

set level $::env(DIAG_LEVEL)
if {$level ni {tile top}} { error "diagnosis: level '$level' is neither tile nor top" }
source flow/$level/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source scripts/hold_cells.tcl
puts "diagnosis: $design from $::env(DIAG_DB)"

# Read the macros' views at both corners, as the top's final stage does.
if {$level eq "top"} {
  foreach corner {slow fast} {
    foreach master $memory_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    read_liberty -corner $corner [dict get $tile_libs $corner]
  }
}

read_db $::env(DIAG_DB)
source flow/common/design.tcl

# Build the timing graph ahead of the constraints, as the final stage does.
worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "diagnosis: worst hold slack at the fast corner %.1f ps" [worst_slack -min -scene fast]]

# Check each requirement against the hold uncertainty that the constraints set.
set uncertainty 8.0

set cells [classify_hold_cells $level]
puts "diagnosis: [dict size $cells] hold cells classified"

# Read one hold path from its JSON report, in ps: a dict of the scalars and of three lists of {instance master pin arrival}.
# The report keeps one key to a line, so a line reader does.
proc hold_path {start through end} {
  with_output_to_variable text {
    report_checks -path_delay min -scene fast -format json -from $start -through $through -to $end
  }
  set path [dict create source_clock_path {} source_path {} target_clock_path {}]
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^\s*"(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} continue
    if {[regexp {^\s*\]} $line]} { set section ""; continue }
    if {$section ne ""} {
      if {[regexp {^\s*"(instance|cell|pin)": "(.*)",?$} $line -> key value]} { set point($key) $value }
      if {[regexp {^\s*"arrival": ([-0-9.eE+]+)} $line -> value]} {
        dict lappend path $section [list $point(instance) $point(cell) $point(pin) [expr {$value * 1e12}]]
      }
      continue
    }
    if {[regexp {^\s*"(startpoint|endpoint)": "(.*)",?$} $line -> key value]} { dict set path $key $value }
    if {[regexp {^\s*"(data_arrival_time|crpr|margin|required_time|slack)": ([-0-9.eE+]+)} $line -> key value]} {
      dict set path $key [expr {$value * 1e12}]
    }
  }

  # Take the capture clock of an output port from the text report, since the JSON one leaves out the clock of the
  # register that the output delay counts from.
  if {![llength [dict get $path target_clock_path]]} {
    with_output_to_variable text {
      report_checks -path_delay min -scene fast -format full_clock_expanded -fields input_pin -digits 3 -no_line_splits \
        -from $start -through $through -to $end
    }
    set section 0
    foreach line [split $text \n] {
      if {[regexp {data arrival time} $line]} { set section 1; continue }
      if {!$section} continue
      if {[regexp {clock uncertainty|data required time} $line]} break
      if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+) [\^v] (\S+) \((\S+)\)} $line -> arrival pin master]} {
        set instance [expr {$master in {in out} ? "" : [regsub {/[^/]*$} $pin {}]}]
        dict lappend path target_clock_path [list $instance $master $pin $arrival]
      }
    }
  }

  foreach key {startpoint endpoint data_arrival_time crpr margin required_time slack} {
    if {![dict exists $path $key]} { error "diagnosis: no $key in the hold report to [get_full_name $end]" }
  }
  foreach key {source_clock_path source_path target_clock_path} {
    if {![llength [dict get $path $key]]} { error "diagnosis: no $key in the hold report to [get_full_name $end]" }
  }
  return $path
}

# Return the delay of the hold cells on a data path, cells and the wires between them: {cells delay}.
proc hold_delay {points cells} {
  set names {}
  set delay 0.0
  set previous {}
  foreach point $points {
    lassign $point instance master pin arrival
    if {[dict exists $cells $instance]} {
      if {$instance ni $names} { lappend names $instance }
      if {[llength $previous] && [dict exists $cells [lindex $previous 0]]} { set delay [expr {$delay + $arrival - [lindex $previous 3]}] }
    }
    set previous $point
  }
  return [list $names $delay]
}

# Return the last pin that two clock paths share, or nothing.
proc divergence {launch capture} {
  set common {}
  foreach one $launch other $capture {
    if {$one eq "" || $other eq "" || [lindex $one 2] ne [lindex $other 2]} break
    set common [lindex $one 2]
  }
  return $common
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return "" }
  if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Find the worst hold path through each hold cell, and keep per register pair the worst of them. A pair takes the group of the
# last hold cell on its path, the one nearest the capture side.
set started [clock seconds]
set pairs [dict create]
set untimed 0
dict for {name entry} $cells {
  set inst [[ord::get_db_block] findInst $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $name/[[$iterm getMTerm] getName] }
  }
  set ends [find_timing_paths -through [get_pins $output] -path_delay min -scene fast]
  if {![llength $ends]} { incr untimed; continue }
  set path_end [lindex $ends 0]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set on_path {}
  foreach point [get_property $path_end points] {
    set instance [regsub {/[^/]*$} [get_full_name [get_property $point pin]] {}]
    if {[dict exists $cells $instance] && $instance ni $on_path} { lappend on_path $instance }
  }
  lassign [dict get $cells [lindex $on_path end]] group kind
  set key [list [get_full_name $start] [get_full_name $end]]
  if {![dict exists $pairs $key] || $slack < [dict get $pairs $key slack]} {
    dict set pairs $key [dict create group $group kind $kind count [llength $on_path] slack $slack start $start through [get_pins $output] end $end]
  }
}
puts "diagnosis: [dict size $pairs] register pairs, $untimed hold cells on no timed path, [expr {[clock seconds] - $started}] s"

# Time every pair as the constraints derate it.
dict for {key pair} $pairs {
  set path [hold_path [dict get $pair start] [dict get $pair through] [dict get $pair end]]
  dict set pairs $key derated $path
}
puts "diagnosis: derated pass done, [expr {[clock seconds] - $started}] s"

# Time every pair again with the derates taken off, for the nominal skew.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
dict for {key pair} $pairs {
  set path [hold_path [dict get $pair start] [dict get $pair through] [dict get $pair end]]
  dict set pairs $key nominal $path
}
puts "diagnosis: nominal pass done, [expr {[clock seconds] - $started}] s"

# Work out each pair's figures, in ps.
set mismatches 0
dict for {key pair} $pairs {
  set derated [dict get $pair derated]
  set nominal [dict get $pair nominal]
  set launch [lindex [dict get $derated source_clock_path] end 3]
  set capture [lindex [dict get $derated target_clock_path] end 3]
  set crpr [dict get $derated crpr]
  set hold [expr {abs([dict get $derated margin]) < 0.05 ? 0.0 : -[dict get $derated margin]}]
  set skew [expr {[lindex [dict get $nominal target_clock_path] end 3] - [lindex [dict get $nominal source_clock_path] end 3]}]
  set ocv [expr {$capture + $crpr - $launch - $skew}]
  lassign [hold_delay [dict get $derated source_path] $cells] names delay
  set data [expr {[dict get $derated data_arrival_time] - $launch}]

  # Flag a required time that the parts above do not add up to, as at a macro's pin whose view holds its own clock latency.
  set rest [expr {[dict get $derated required_time] - ($capture + $crpr + $hold + $uncertainty)}]
  if {abs($rest) > 0.5} { incr mismatches }
  dict set pairs $key figures [dict create launch $launch capture $capture crpr $crpr hold $hold skew $skew ocv $ocv \
    names $names delay $delay data $data rest $rest requirement [expr {$hold + $uncertainty}] slack [dict get $derated slack]]
}
puts "diagnosis: $mismatches pairs whose required time has a part besides the clock, hold time and uncertainty"

# Print a clock path a cell to a line: instance, master and the arrival at each of its pins.
proc clock_lines {points} {
  set lines {}
  set instance "-"
  foreach point $points {
    lassign $point name master pin arrival
    if {$name eq ""} { set name $pin; set master port }
    if {$name eq $instance} {
      append line [format " -> %.1f" $arrival]
      continue
    }
    if {$instance ne "-"} { lappend lines $line }
    set instance $name
    set line [format "      %-48s %-22s %.1f" $name $master $arrival]
  }
  lappend lines $line
  return [join $lines \n]
}

# Write the report: per group and kind a summary line, then the three pairs with the most hold cells, the worst slack first on a tie.
set report [open $::env(DIAG_OUT) w]
puts $report "Hold cell diagnosis of $design at the fast corner"
puts $report "Database $::env(DIAG_DB), constraints $sdc, extracted parasitics, propagated clocks"
puts $report "[dict size $cells] hold cells, [dict size $pairs] register pairs, $untimed hold cells on no timed path"
puts $report "Times in ps. Skew is the capture less the launch clock arrival without derates. The OCV part is what the derates add to"
puts $report "it after clock reconvergence pessimism removal. The requirement is the library hold time and $uncertainty ps of uncertainty."
puts $report "A path without its hold cells drops their delay and that of the wires between them, with every other delay kept."
puts $report "At a tile's pin the library hold time is that of the tile's timing view, which holds the clock tree inside the tile."
foreach group $hold_groups($level) {
  foreach kind {scan functional} {
    set members [dict filter $pairs script {key pair} { expr {[dict get $pair group] eq $group && [dict get $pair kind] eq $kind} }]
    set count [llength [lmap {name entry} $cells { expr {[lindex $entry 0] eq $group && [lindex $entry 1] eq $kind ? 1 : [continue]} }]]
    set label [expr {$kind eq "scan" ? "scan hops" : "functional paths"}]
    puts $report ""
    if {![dict size $members]} {
      puts $report "$group, $label: $count hold cells, no pairs"
      puts "diagnosis: $group, $label: $count hold cells, no pairs"
      continue
    }
    set skews [lmap {key pair} $members { dict get $pair figures skew }]
    set ocvs [lmap {key pair} $members { dict get $pair figures ocv }]
    set requirements [lmap {key pair} $members { dict get $pair figures requirement }]
    set summary [format "%s, %s: %d pairs, %d hold cells, median skew %.1f, median OCV part %.1f, median requirement %.1f" \
      $group $label [dict size $members] $count [median $skews] [median $ocvs] [median $requirements]]
    puts $report $summary
    puts "diagnosis: $summary"

    set ranked [lsort -command {apply {{one other} {
      lassign $one key count slack
      lassign $other other_key other_count other_slack
      if {$count != $other_count} { return [expr {$other_count - $count}] }
      return [expr {$slack < $other_slack ? -1 : $slack > $other_slack}]
    }}} [lmap {key pair} $members { list $key [dict get $pair count] [dict get $pair slack] }]]
    set rank 0
    foreach item [lrange $ranked 0 2] {
      set key [lindex $item 0]
      set pair [dict get $members $key]
      set figures [dict get $pair figures]
      set derated [dict get $pair derated]
      dict with figures {}
      incr rank
      puts $report "  $rank. launch [lindex $key 0], capture [lindex $key 1]"
      puts $report [format "    hold cells %d on the path, %.1f ps at the fast corner: %s" [llength $names] $delay [join $names {, }]]
      set reference [expr {![string match */* [lindex $key 0]] ? ", that of the register the input delay counts from" : ""}]
      puts $report "    launch clock$reference"
      puts $report [clock_lines [dict get $derated source_clock_path]]
      set reference [expr {![string match */* [lindex $key 1]] ? ", that of the register the output delay counts from" : ""}]
      puts $report "    capture clock$reference"
      puts $report [clock_lines [dict get $derated target_clock_path]]
      set common [divergence [dict get $derated source_clock_path] [dict get $derated target_clock_path]]
      puts $report [format "    divergence %s, skew %.1f, OCV part %.1f (derated skew %.1f, pessimism removed %.1f)" \
        [expr {$common eq "" ? "none" : $common}] $skew $ocv [expr {$capture - $launch}] [expr {abs($crpr) < 0.05 ? 0.0 : -$crpr}]]
      set other [expr {abs($rest) > 0.5 ? [format ", other clock part %.1f" $rest] : ""}]
      puts $report [format "    requirement %.1f (library hold %.1f, uncertainty %.1f%s)" $requirement $hold $uncertainty $other]
      puts $report [format "    data path %.1f with the hold cells, %.1f without; slack %.1f with them, %.1f without" \
        $data [expr {$data - $delay}] $slack [expr {$slack - $delay}]]
    }
  }
}
close $report
puts "diagnosis: wrote $::env(DIAG_OUT), [expr {[clock seconds] - $started}] s"
