# Flat timing of the top with every tile

set mode $::env(FLAT_MODE)
set sdc_file $::env(FLAT_SDC)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_parasitics $::env(FLAT_TILE_PARASITICS)
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set out_file $::env(FLAT_OUT)
source flow/top/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
puts "flat: cem_top with $lanes tiles, mode $mode"
set_thread_count 4

# cells at both corners, and the memories' typical view at each, as it is their only one
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group [list INVBUF_${vt}_${tag}_nldm_220122 SIMPLE_${vt}_${tag}_nldm_211120 AO_${vt}_${tag}_nldm_211120 OA_${vt}_${tag}_nldm_211120] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
    }
  }
  foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}

# both netlists, linked as one hierarchy
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier cem_top

# parasitics of each level, the tiles' under their instances
foreach {corner tag} {slow SS fast FF} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    read_spef -corner $corner -path u_tile_$lane $tile_parasitics/$tag.spef
  }
  read_spef -corner $corner $top_parasitics/$tag.spef
}
report_parasitic_annotation -report_unannotated

# constraints of the mode, on the built clock trees
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# worst slack of each check at each corner
set out [open $out_file w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts [format "flat: %s %s %s worst slack %.1f ps" $mode $corner $check $slack]
    puts $out [join [list $mode $corner $check $slack] \t]
    report_checks -path_delay $side -corner $corner -group_path_count 1 -format end
  }
}
close $out
