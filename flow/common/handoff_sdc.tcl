# Hand-off constraints of one level in one mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
source flow/[dict get {cem_tile tile cem_top top} $level]/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/handoff_timing.tcl
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set committed constraints/$design.$mode.sdc
set written $handoff/$design.$mode.sdc
file mkdir $handoff $work
puts "handoff sdc: $committed on $build/final/$design.odb into $written"

# macros at both corners
if {$design eq "cem_top"} {
  foreach corner {slow fast} {
    foreach master $memory_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    read_liberty -corner $corner [dict get $tile_libs $corner]
  }
}

read_db $build/final/$design.odb
source flow/common/design.tcl

# Extract the routed wires before the constraints are read, so that the reference registers are chosen on them.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
worst_slack -max
set ::clock_tree_built 1

# Split a file into comment lines, blank lines and whole commands.
proc file_items {file} {
  set channel [open $file]
  set items {}
  set pending ""
  foreach line [split [read -nonewline $channel] \n] {
    if {$pending eq "" && [regexp {^\s*#} $line]} {
      lappend items [list comment $line]
    } elseif {$pending eq "" && [string trim $line] eq ""} {
      lappend items [list blank]
    } else {
      append pending $line \n
      if {[info complete $pending]} {
        lappend items [list command [string trim $pending]]
        set pending ""
      }
    }
  }
  close $channel
  if {$pending ne ""} { error "handoff sdc: $file ends inside a command" }
  return $items
}

# Record every port delay as it is set, with its arguments as the timer got them.
set delay_calls {}
foreach command {set_input_delay set_output_delay} {
  rename $command committed_$command
  proc $command {args} [string map [list @ $command] {
    lappend ::delay_calls [list @ $args]
    uplevel 1 [list committed_@ {*}$args]
  }]
}

# Read the committed constraints one command at a time, and note what each becomes in the hand-off file.
# Variables, loops and the sign-off procedures that find the reference registers are run but not written.
set items {}
set references 0
set definitions {}
set messages ""
foreach item [file_items $committed] {
  lassign $item kind text
  if {$kind ne "command"} {
    lappend items $item
    continue
  }
  regexp {^(\S+)} $text -> verb
  set first [llength $delay_calls]
  with_output_to_variable output { uplevel #0 $text }
  append messages $output
  if {$verb eq "source"} {
    lappend items {propagate}
  } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
    lappend items [list reference $clock [lindex [set ::$name] end]]
    incr references
  } elseif {$verb eq "set" && [regexp {^set\s+(\w+)\s+(\[get_\w+ [^\]]*\])$} $text -> name expression]} {
    dict set definitions $name $expression
  } elseif {$verb in {set for foreach lappend}} {
    continue
  } elseif {$verb in {set_input_delay set_output_delay}} {
    foreach call [lrange $delay_calls $first end] { lappend items [list delay {*}$call] }
  } else {
    set line $text
    foreach name [regexp -all -inline {\$\w+} $text] {
      set name [string range $name 1 end]
      if {![dict exists $definitions $name]} { error "handoff sdc: cannot write '$text' without \$$name" }
      set line [string map [list "\$$name" [dict get $definitions $name]] $line]
    }
    lappend items [list command $line]
  }
}
puts -nonewline $messages
if {[regexp -line {^\[WARNING STA-[0-9]+\].*} $messages warning]} { error "handoff sdc: $committed: $warning" }
puts "handoff sdc: read $committed, [llength $delay_calls] port delays, $references reference registers"

# Write a port list with whole buses as NAME[*].
proc port_list {objects} {
  set buses {}
  foreach object $objects {
    set name [expr {[sta::is_object $object] ? [get_full_name $object] : $object}]
    set base [expr {[regexp {^(.*)\[\d+\]$} $name -> bus] ? $bus : $name}]
    dict lappend buses $base $name
  }
  set words {}
  dict for {base bits} $buses {
    if {[llength $bits] > 1 && [llength $bits] == [llength [get_ports -quiet "$base\\\[*\\\]"]]} {
      lappend words "$base\[*\]"
    } else {
      lappend words {*}$bits
    }
  }
  return "\[get_ports {[join $words]}\]"
}

# Give a port delay as numbers: the budget plus the reference register's clock arrival for an input, less it for an output.
# The timer takes the late arrival for a late input and an early output, and the early one otherwise. Setup is checked at SS
# and hold binds at FF, so -max delays take the slow corner's arrival and -min delays the fast corner's.
proc delay_lines {command arguments} {
  set flags {}
  set positional {}
  set clock ""
  set pin ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        if {[sta::is_object $clock]} { set clock [get_name $clock] }
      }
      -reference_pin { set pin [lindex $arguments [incr index]] }
      default { if {[string match -* $word] && ![string is double $word]} { lappend flags $word } else { lappend positional $word } }
    }
  }
  lassign $positional budget objects
  if {"-clock_fall" in $flags && $pin ne ""} { error "handoff sdc: a reference pin on the falling clock edge is not handled" }
  set sides [lmap side {-max -min} { expr {$side in $flags ? $side : [continue]} }]
  if {![llength $sides]} { set sides {-max -min} }
  set other [lmap flag $flags { expr {$flag in {-max -min} ? [continue] : $flag} }]
  set lines {}
  foreach side $sides {
    set value $budget
    if {$pin ne ""} {
      lassign [dict get {-max {slow late early} -min {fast early late}} $side] scene input_edge output_edge
      set arrival [reference_arrival $pin $clock $scene]
      if {$command eq "set_input_delay"} {
        set value [expr {$budget + [dict get $arrival $input_edge]}]
      } else {
        set value [expr {$budget - [dict get $arrival $output_edge]}]
      }
    }
    set words [list $command]
    if {$clock ne ""} { lappend words -clock $clock }
    lappend words {*}$other $side [format %.3f $value]
    lappend lines "[join $words] [port_list $objects]"
  }
  return $lines
}

# Keep the port slacks under the committed constraints, for the hand-off file's test and for the credit that it loses.
set slacks $work/$design.$mode.committed.tsv
write_port_slacks $slacks
puts "handoff sdc: wrote $slacks"
set lost {slow,max 0.0 fast,min 0.0}
set channel [open $slacks]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] port scene delay slack credit
  if {[dict exists $lost $scene,$delay]} { dict set lost $scene,$delay [expr {max([dict get $lost $scene,$delay], abs($credit))}] }
}
close $channel

# header
set stamp [clock format [file mtime $build/final/$design.odb] -format {%Y-%m-%d %H:%M} -gmt 1]
set header [list \
  "#" \
  "# Written by the hand-off from $committed on $build/final/$design.odb ($stamp UTC), routed wires extracted." \
  "# Every port delay is a number that counts from the clock edge at the port, with the clocks propagated through the" \
  "# built tree. It is the committed budget plus the clock's arrival at a reference register near the mean arrival, or" \
  "# less that arrival for an output: -max delays take the arrival at SS (0.63 V, 100 C), where setup is checked, and" \
  "# -min delays the arrival at FF (0.77 V, 0 C), where hold binds. At SS the -min delays are thus earlier than the" \
  "# committed ones, which is stricter for hold into the block and looser for hold out of it. A number carries no" \
  "# clock reconvergence credit, so a path whose launch shares part of the tree with the reference register is timed" \
  [format "# tighter than under the committed constraints, here by up to %.1f ps at SS setup and %.1f ps at FF hold." \
    [dict get $lost slow,max] [dict get $lost fast,min]] \
  "# Times are in ps, loads in fF."]

# Write the file in the committed order, comments included.
set lines {}
set headed 0
set propagated 0
foreach item $items {
  lassign $item kind
  switch $kind {
    comment {
      lappend lines [lindex $item 1]
      if {!$headed} {
        lappend lines {*}$header
        set headed 1
      }
    }
    blank { lappend lines "" }
    command { lappend lines [lindex $item 1] }
    propagate {
      set notes {}
      while {[string match #* [lindex $lines end]]} {
        set notes [linsert $notes 0 [lindex $lines end]]
        set lines [lrange $lines 0 end-1]
      }
      lappend lines "# Time the clocks through the built tree, because every port delay below holds a register's clock arrival." \
        "set_propagated_clock \[all_clocks\]" "" {*}$notes
      set propagated 1
    }
    reference {
      lassign $item kind clock pin
      set slow [reference_arrival $pin $clock slow]
      set fast [reference_arrival $pin $clock fast]
      lappend lines [format "# %s reaches the reference register %s at %.1f to %.1f ps at SS and at %.1f to %.1f ps at FF, early to late." \
        $clock [get_full_name $pin] [dict get $slow early] [dict get $slow late] [dict get $fast early] [dict get $fast late]]
    }
    delay { lappend lines {*}[delay_lines [lindex $item 1] [lindex $item 2]] }
  }
}
if {!$propagated} { error "handoff sdc: $committed does not source the sign-off procedures, so its clocks would not be propagated" }

# Close up the gaps left by the dropped lines.
set text [regsub -all {\n{3,}} [string trim [join $lines \n]] "\n\n"]
set channel [open $written w]
puts $channel $text
close $channel
puts "handoff sdc: wrote $written"
