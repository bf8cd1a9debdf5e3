# Stage summary

# Write a stage's timing, clock and area figures to reports/STAGE_summary.txt and the log.
proc write_summary {stage reports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set clock_buffers 0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_buffers }
    if {[string match hold* [$inst getName]]} { incr hold_cells }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # clock arrival at the registers and skew, a corner at a time
  set clocks ""
  foreach scene {slow fast} {
    with_output_to_variable latency { report_clock_latency -scenes $scene -digits 1 }
    with_output_to_variable skew { report_clock_skew -scenes $scene -digits 1 }
    with_output_to_variable hold_skew { report_clock_skew -hold -scenes $scene -digits 1 }
    append clocks "$scene corner\n$latency\n$skew\n$hold_skew\n"
  }

  # Price the clock network at the slow corner with the timer's default activity, to compare trees, not to sign off power.
  with_output_to_variable power { report_power -scene slow }
  if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> clock_power]} { error "summary: no clock line in the power report" }

  set figures [list \
    cells $cells \
    clock_buffers $clock_buffers \
    clock_power_mw [format %.3f [expr {1000.0 * $clock_power}]] \
    hold_cells $hold_cells \
    cell_area_um2 [format %.1f $area] \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
    setup_slack_slow_ps [format %.1f [worst_slack -max -scene slow]] \
    setup_tns_slow_ps [format %.1f [total_negative_slack -max -scene slow]] \
    setup_slack_fast_ps [format %.1f [worst_slack -max -scene fast]] \
    hold_slack_slow_ps [format %.1f [worst_slack -min -scene slow]] \
    hold_slack_fast_ps [format %.1f [worst_slack -min -scene fast]] \
    hold_tns_ps [format %.1f [total_negative_slack -min]]]
  set summary [open $reports/${stage}_summary.txt w]
  foreach {label value} $figures {
    puts $summary "$label\t$value"
    puts "$stage: $label $value"
  }
  puts $summary "\n$clocks"
  close $summary
  puts $clocks
}

# Count the markers in a report of the router or of the global route's congestion.
proc count_markers {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
