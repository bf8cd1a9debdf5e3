# Port buffers as delay cells

# Return the worst hold slack through a pin at either corner, and the worst setup slack at the slow one.
proc pin_slacks {pin} {
  set hold ""
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -through $pin -scene $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$hold eq "" || $slack < $hold} { set hold $slack }
    }
  }
  set setup ""
  foreach path [find_timing_paths -path_delay max -through $pin -scene slow -group_path_count 1] {
    set setup [get_property $path slack]
  }
  return [list $hold $setup]
}

# Return the buffers that read input ports straight, one for each port.
proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {[string match input* [$buffer getName]]} { lappend buffers $buffer }
  }
  return $buffers
}

# Give every input port but the clocks and the scan enable a buffer of its own, and keep each buffer and its port's net from
# repair. Placement's repair had buffered the reset port for fan-out, the port buffering then took the port for buffered, and
# setup repair later joined logic to the port itself.
proc keep_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk_core clk_ring scan_en} || [$bterm getNet] eq "NULL"} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} continue
    set label [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $buffer_cell -buffer_name input_$label -net_name input_${label}_net
    incr added
  }
  set buffers [port_buffers]
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
  }
  puts "port buffers: $added put on ports that had none, [llength $buffers] kept from repair with their ports' nets"
}

# Size the buffer of each input port that misses hold as the smallest of the kit's delay cells that meets the hold margin
# and keeps the setup margin, or with keep_slowest as the slowest that keeps setup where none meets the margin. An input's
# hold counts from the registers' mean arrival with no common clock path, so the derates act on the whole tree and every
# symbol and profile bit missed hold by 10 to 45 ps. Hold repair then put up to four delay cells behind the port's own
# buffer, where the buffer alone, sized up, serves.
proc size_port_buffers {hold_margin setup_margin {keep_slowest 0}} {
  global hold_delay_cells
  set block [ord::get_db_block]
  set sized 0
  set missed 0
  unset_dont_use $hold_delay_cells
  foreach buffer [port_buffers] {
    set output [get_pins [$buffer getName]/Y]
    lassign [pin_slacks $output] hold setup
    if {$hold eq "" || $hold >= $hold_margin} continue
    set original [[$buffer getMaster] getName]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set chosen ""
    set best ""
    foreach cell $hold_delay_cells {
      replace_cell [get_cells [$buffer getName]] $cell
      lassign [pin_slacks $output] hold setup
      if {$setup ne "" && $setup < $setup_margin} continue
      set best $cell
      if {$hold >= $hold_margin} {
        set chosen $cell
        break
      }
    }

    # Where no delay cell meets the margin, keep the slowest one that keeps setup if asked, and leave hold repair the rest.
    if {$chosen ne ""} {
      incr sized
    } elseif {$best ne "" && $keep_slowest} {
      replace_cell [get_cells [$buffer getName]] $best
      incr missed
    } else {
      replace_cell [get_cells [$buffer getName]] $original
      incr missed
    }
    $buffer setDoNotTouch $kept
  }
  set_dont_use $hold_delay_cells
  puts "port buffers: $sized sized as delay cells that meet the margin, $missed more left to hold repair"
}
