# Standard-cell power of one level from simulated activity

set level $::env(POWER_LEVEL)
set def_file $::env(POWER_DEF)
set spef_file $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set scopes $::env(POWER_SCOPES)
set out_file $::env(POWER_OUT)
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
puts "power: $design from $def_file"

# views at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group [list INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
  }
}
if {$level eq "top"} {
  foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_lef $tile_lef
  read_liberty $tile_build/views/cem_tile_typical.lib
}
read_def $def_file

# clocks, drivers and loads of the functional mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "power: parasitics from $spef_file"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# Gather the net activities of every scope from the activity file, which lists nets but not cell pins.
proc read_scopes {file scopes} {
  set sections [dict create]
  set path {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path [string map {\\ {}} $name]
      set current [join $path /]
      continue
    }
    if {[regexp {^\s*\(DURATION\s+([0-9.]+)} $line -> duration]} continue
    if {[regexp {^\s*\(TIMESCALE\s+([^)]*)\)} $line -> timescale]} {
      if {[string map {{ } {}} $timescale] ne "1ps"} { error "$file counts time in $timescale, not 1 ps" }
      continue
    }
    if {[regexp {^\s*\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> net low high toggles]} {
      if {$current in $scopes} { dict lappend sections $current [list [string map {\\ {}} $net] $high $toggles] }
      continue
    }
    if {[regexp {^\s*\)\s*$} $line] && [info exists nets_open]} {
      unset nets_open
      continue
    }
    if {[regexp {^\s*\(NET} $line]} {
      set nets_open 1
      continue
    }
    if {[regexp {^\s*\)\s*$} $line]} {
      set path [lrange $path 0 end-1]
      set current [join $path /]
    }
  }
  close $channel
  return [list $duration $sections]
}

# Put a net's activity on every pin of the net, as transitions per second and the share of time high.
proc annotate {nets duration} {
  set seconds [expr {$duration * 1e-12}]
  set found [dict create]
  foreach item $nets {
    lassign $item name high toggles
    set net [sta::find_net $name]
    if {$net eq "NULL"} continue
    dict set found $name 1
    set density [expr {$toggles / $seconds}]
    set duty [expr {double($high) / $duration}]
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      sta::set_power_pin_activity [$pins next] $density $duty
    }
    $pins finish
    set port [sta::find_pin $name]
    if {$port ne "NULL"} { sta::set_power_pin_activity $port $density $duty }
  }
  return $found
}

# Count the standard cells' signal pins whose nets have activity.
proc coverage {block found} {
  set pins 0
  set annotated 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
      incr pins
      if {[dict exists $found [$net getName]]} { incr annotated }
    }
  }
  return [list $annotated $pins]
}

# Sum the standard cells of each run and scope, leaving out macros and hardened blocks.
set block [ord::get_db_block]
set out [open $out_file w]
foreach {run saif_file} $activity {
  lassign [read_scopes $saif_file $scopes] duration sections
  foreach scope $scopes {
    if {![dict exists $sections $scope]} {
      puts "power: $run: no activity for $scope in $saif_file"
      exit 1
    }
    set found [annotate [dict get $sections $scope] $duration]
    lassign [coverage $block $found] annotated pins
    set sums {0.0 0.0 0.0 0.0}
    set cells 0
    foreach inst [sta::network_leaf_instances] {
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set sums [lmap sum $sums part [sta::instance_power $inst [sta::cmd_scene]] { expr {$sum + $part} }]
      incr cells
    }
    lassign [lmap sum $sums { expr {1000.0 * $sum} }] internal switching leakage total
    puts [format "power: %s %s: %.3f mW (internal %.3f, switching %.3f, leakage %.4f), %d cells, activity on %d of %d pins over %.1f ns" \
      $run $scope $total $internal $switching $leakage $cells $annotated $pins [expr {$duration / 1000.0}]]
    puts $out [join [list $run $scope $total $internal $switching $leakage $cells $annotated $pins] \t]
  }
}
close $out
