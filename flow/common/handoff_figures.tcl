# Hand-off figures of one level at one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out_file $::env(HANDOFF_FIGURES)
source flow/[dict get {cem_tile tile cem_top top} $level]/settings.tcl
source flow/common/checks.tcl
source flow/common/handoff_timing.tcl
set layout_file [expr {[info exists ::env(HANDOFF_LAYOUT)] ? $::env(HANDOFF_LAYOUT) : "$build/final/$design.odb"}]
puts "figures: $design at the $corner corner from $layout_file"

# one corner alone, with the macros' views of that corner
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  foreach group [list INVBUF_${vt}VT_${tag}_nldm_220122 SIMPLE_${vt}VT_${tag}_nldm_211120 AO_${vt}VT_${tag}_nldm_211120 OA_${vt}VT_${tag}_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
  }
}
if {$design eq "cem_top"} {
  foreach master $memory_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_liberty $tile_build/views/cem_tile_$corner.lib
}

# Read the final database, or a DEF with the kit's and the macros' abstracts where a run kept only its DEF.
if {[string match *.def $layout_file]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$design eq "cem_top"} {
    foreach master $memory_masters {
      read_lef $platform/lef/$master.lef
    }
    read_lef $tile_lef
  }
  read_def $layout_file
} else {
  read_db $layout_file
}
source flow/common/design.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
worst_slack -max

# Time the functional mode as built, without OCV derates, so that the latencies are those of the corner itself.
set plain $::env(HANDOFF_WORK)/$design.$corner.figures.sdc
constraints_without $sdc $plain {set_timing_derate*}
set ::clock_tree_built 1
read_constraints $plain
file delete $plain
set figures [open $out_file w]

# Sum a list of latencies as count, earliest, mean and latest.
proc spread {times} {
  if {![llength $times]} { return {0 - - -} }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Sort the clock pins of each clock's rising-edge registers into flops, tiles and memories; clock gates are no sinks.
# A tile's registers are taken at its pin's arrival plus the tile's own insertion delay at this corner.
if {$design eq "cem_top"} {
  set tile_figures {}
  set channel [open $::env(HANDOFF_TILE_FIGURES)]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind figure_level figure_corner clock group count earliest mean latest
    if {$kind eq "clock" && $figure_corner eq $corner && $group eq "registers"} { set tile_figures [list $count $earliest $mean $latest] }
  }
  close $channel
  if {![llength $tile_figures]} { error "figures: no insertion delay of the tile at the $corner corner" }
}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set groups [dict create registers {} tiles {} memories {}]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set master [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] getName]
    if {[string match ICG* $master]} continue
    set group [expr {$master eq "cem_tile" ? "tiles" : [info exists memory_masters] && $master in $memory_masters ? "memories" : "registers"}]
    dict lappend groups $group [get_property $pin arrival_max_rise]
  }
  dict for {group times} $groups {
    if {![llength $times]} continue
    puts $figures [join [list clock $design $corner $clock $group {*}[spread $times]] \t]
  }
  if {![llength [dict get $groups tiles]]} continue
  lassign $tile_figures per_tile earliest mean latest
  lassign [spread [dict get $groups tiles]] tiles first average last
  puts $figures [join [list clock $design $corner $clock tile_registers [expr {$tiles * $per_tile}] \
    [expr {$first + $earliest}] [expr {$average + $mean}] [expr {$last + $latest}]] \t]
}

# Return the pins that a net drives through cells of one input and no state, up to 32 cells deep. Repair may put any
# buffer or inverter into a chain, clock inverters included.
proc reached_pins {net {depth 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend pins $iterm
    set inst [$iterm getInst]
    if {$depth >= 32 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
    set next [[lindex $outputs 0] getNet]
    lappend pins {*}[lmap bterm [$next getBTerms] { list port [$bterm getName] }] {*}[reached_pins $next [expr {$depth + 1}]]
  }
  return $pins
}

# Count a scan chain's flops from its scan_in to its scan_out.
proc chain_length {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set reached [reached_pins $net]
    set scan_inputs [lmap pin $reached { expr {[llength $pin] == 1 && [[$pin getMTerm] getName] eq "SI" ? $pin : [continue]} }]
    if {![llength $scan_inputs]} break
    incr length
    set net [[[[lindex $scan_inputs 0] getInst] findITerm QN] getNet]
  }
  if {[list port "scan_out\[$chain\]"] ni $reached} { error "figures: chain $chain stops after $length flops, short of scan_out\[$chain\]" }
  return $length
}

if {$corner eq "slow"} {
  if {$design eq "cem_tile"} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      puts $figures [join [list chain $design $chain [chain_length $chain] clk_core] \t]
    }
  } else {
    dict for {clock chain} $scan_domains {
      puts $figures [join [list chain $design $chain [chain_length $chain] $clock] \t]
    }
  }
}
close $figures
puts "figures: wrote $out_file"
