# Timing queries of the hand-off

# Copy a constraints file without the commands that match any of the patterns.
proc constraints_without {file out patterns} {
  set input [open $file]
  set output [open $out w]
  foreach line [split [read -nonewline $input] \n] {
    set command [string trim $line]
    set kept 1
    foreach pattern $patterns {
      if {[string match $pattern $command]} { set kept 0 }
    }
    if {$kept} { puts $output $line }
  }
  close $input
  close $output
}

# Return the early and late arrival of a clock's rising edge at a register's clock pin at one corner.
proc reference_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff: no rising $clock arrival at [get_full_name $pin] at $scene:\n$text"
  }
  return [dict create early $early late $late]
}

# Write the worst path from each input port and to each output port, setup and hold at both corners, as its slack and its
# clock reconvergence credit; a port without a timed path gets none.
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set channel [open $file w]
  foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
    foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
      if {$port in $clock_ports} continue
      foreach scene {slow fast} {
        foreach delay {max min} {
          set worst {none 0}
          foreach path [find_timing_paths $direction [get_ports $port] -path_delay $delay -scene $scene] {
            set slack [get_property $path slack]
            if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
              set worst [list [format %.3f $slack] [format %.3f [sta::time_sta_ui [$path crpr]]]]
            }
          }
          puts $channel [join [list $port $scene $delay {*}$worst] \t]
        }
      }
    }
  }
  close $channel
}
