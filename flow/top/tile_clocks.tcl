# Tile clock balance

# Return the worst slack of setup (max) or hold (min) paths at either corner.
proc worst_path_slack {delay args} {
  set worst ""
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 {*}$args] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Delay each tile's clock pin by buffers until its hold slack in and out are about even. The tiles' trees are cells and shrink more
# than the top's long wires at the fast corner, so there a tile balanced by its slow view launches its codes ahead of the ports' hold edge.
# Leave out the scan inputs, which come straight from the ports and cost a few hold buffers against 200 code outputs a tile.
proc balance_tile_clocks {update} {
  global tile_master tile_clock_buffer tile_clock_balance tile_clock_delays
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getName] : [continue]} }]] {
    set inputs [lmap pin [get_pins -of_objects [get_cells $inst] -filter "direction==input"] { expr {[string match *scan_* [get_name $pin]] ? [continue] : $pin} }]
    lassign [[[$block findInst $inst] findITerm clk_core] getAvgXY] found pin_x pin_y
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    set delays 0
    while {1} {
      set into [worst_path_slack min -to $inputs]
      set out_of [worst_path_slack min -from [get_cells $inst]]
      if {$into - $out_of < $tile_clock_balance || $delays >= $tile_clock_delays} break
      insert_buffer -buffer_cell $tile_clock_buffer -load_pins [get_pins $inst/clk_core] -location $location \
        -buffer_name clkbuf_${inst}_delay -net_name clknet_${inst}_delay
      eval $update
      incr delays
    }
    puts [format "tile clocks: %s behind %d more delay buffers, hold slack %.1f ps into it and %.1f ps out of it" $inst $delays $into $out_of]
  }
}
