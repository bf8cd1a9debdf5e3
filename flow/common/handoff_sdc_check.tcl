# Hand-off constraints read back on the final database

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set written $::env(HANDOFF_SDC)
set committed_slacks $::env(HANDOFF_SLACKS)
source flow/[dict get {cem_tile tile cem_top top} $level]/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/handoff_timing.tcl
puts "handoff check: $written on $build/final/$design.odb"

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
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
worst_slack -max

# Read the file as it stands: no tree flag, and stop on any warning.
read_constraints $written
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  error "handoff check: $written loaded the sign-off procedures"
}

# Compare the port slacks with those under the committed constraints. At SS setup and FF hold they must be equal but for
# the clock reconvergence credit, which a number cannot carry; the other two cases are told.
set table [file rootname $committed_slacks].handoff.tsv
write_port_slacks $table
proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port scene delay slack credit
    dict set slacks "$port $scene $delay" [list $slack $credit]
  }
  close $channel
  return $slacks
}
set before [read_slacks $committed_slacks]
set after [read_slacks $table]
if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} { error "handoff check: the two slack tables list different ports" }
set mismatches 0
set credits {}
set shifts {}
dict for {key old} $before {
  lassign $key port scene delay
  lassign $old old_slack old_credit
  lassign [dict get $after $key] new_slack new_credit
  if {$old_slack eq "none" || $new_slack eq "none"} {
    if {$old_slack ne $new_slack} {
      puts "handoff check: $port $delay at $scene is timed under one file only ($old_slack, $new_slack)"
      incr mismatches
    }
    continue
  }
  if {"$scene $delay" ni {{slow max} {fast min}}} {
    dict lappend shifts "$scene $delay" [expr {$new_slack - $old_slack}]
    continue
  }
  if {abs(($new_slack - abs($new_credit)) - ($old_slack - abs($old_credit))) > 0.01} {
    puts [format "handoff check: %s %s slack at %s is %.3f ps (credit %.3f), %.3f (credit %.3f) under the committed constraints" \
      $port $delay $scene $new_slack $new_credit $old_slack $old_credit]
    incr mismatches
  }
  dict lappend credits "$scene $delay" [expr {abs($old_credit) - abs($new_credit)}]
}
dict for {case lost} $credits {
  puts [format "handoff check: %s slack of the ports lower by the lost reconvergence credit, at most %.1f ps" $case [tcl::mathfunc::max {*}$lost]]
}
dict for {case changes} $shifts {
  puts [format "handoff check: %s slack of the ports moves by %.1f to %.1f ps against the committed constraints" \
    $case [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes]]
}
if {$mismatches} { error "handoff check: $mismatches port slacks differ at SS setup or FF hold" }
puts "handoff check: [dict size $before] port slacks, equal to the committed constraints' at SS setup and FF hold within 0.01 ps, less the credit"
