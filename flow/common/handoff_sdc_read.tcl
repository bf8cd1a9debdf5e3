# Hand-off constraints in a plain timer

set design $::env(HANDOFF_LEVEL)
set handoff $::env(HANDOFF_DIR)
set sdc $::env(HANDOFF_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "handoff read: $sdc on the hand-off netlist of $design"

# Read the kit at SS and the macros' views, without the kit's own Liberty warnings (1212) or the tap cells' empty boxes (198).
suppress_msg 1212 198
foreach vt {R L} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group [list INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
  }
}
if {$design eq "cem_top"} {
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $handoff/cem_tile/cem_tile_slow.lib
}

read_verilog $handoff/$design/$design.v
link_design $design
unsuppress_msg 1212 198
puts "handoff read: linked $design"

# Stop on any message while the constraints are read, and on the sign-off procedures if anything loaded them.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } failure]
set messages [sta::redirect_string_end]
if {$failed} {
  puts $messages
  puts "handoff read: FAIL $sdc: $failure"
  exit 1
}
if {[string trim $messages] ne ""} {
  puts $messages
  puts "handoff read: FAIL $sdc printed messages while it was read"
  exit 1
}
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  puts "handoff read: FAIL $sdc loaded the sign-off procedures"
  exit 1
}

# Time setup on the hand-off parasitics. Hold is left out, because the -min delays hold the FF corner's arrivals.
read_spef $handoff/$design/$design.spef
puts [format "handoff read: %s reads cleanly, worst setup slack %.1f ps at SS" $sdc [sta::time_sta_ui [sta::worst_slack_cmd max]]]
