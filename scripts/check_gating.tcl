# Clock gate count of one level's netlist

set level $::env(CHECK_LEVEL)
set netlist $::env(CHECK_NETLIST)
set out_file $::env(CHECK_OUT)
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
puts "gating: $design from $netlist"

# Link the netlist on the cells' abstracts, which give every pin its direction.
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "top"} {
  foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
  }
  read_lef $tile_lef
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Follow a clock net back through buffers and inverters, and name what drives it first otherwise:
# gate (a clock gate), port NAME, cell MASTER or undriven.
proc clock_origin {net} {
  set start $net
  if {[dict exists $::origins $start]} { return [dict get $::origins $start] }
  set origin undriven
  for {set hops 0} {$net ne "NULL" && $hops < 200} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set origin "port [$bterm getName]" }
      }
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set origin gate
      break
    }
    if {![regexp {^(BUF|HB[0-9]|INV|CKINV|CKBUF)} $cell]} {
      set origin "cell $cell"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set ::origins $start $origin
  return $origin
}

# Sort every flop by the origin of its clock.
set origins [dict create]
set counts [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  incr flops
  set clock [$inst findITerm CLK]
  set origin [expr {$clock eq "NULL" ? "undriven" : [clock_origin [$clock getNet]]}]
  dict incr counts $origin
}
set out [open $out_file w]
puts $out "flops\t$flops"
dict for {origin count} $counts {
  puts $out "origin\t$origin\t$count"
  puts "gating: $design: $count flops clocked from $origin"
}

# Follow each tile's clock pin too, since a gate above it gates all that its clock port reaches ungated.
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set origin [clock_origin [[$inst findITerm clk_core] getNet]]
    puts $out "tile\t[$inst getName]\t$origin"
    puts "gating: [$inst getName] clk_core from $origin"
  }
}
close $out
