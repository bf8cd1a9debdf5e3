# Level synthesis

# top, output folder, constraints, then the sources with the Liberty views of macros and hardened blocks among them
lassign $argv top out sdc
set sources [lsearch -all -inline -not -glob [lrange $argv 3 end] *.lib]
set views [lsearch -all -inline -glob [lrange $argv 3 end] *.lib]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "synthesis: $top from [llength $sources] files into $out"
file mkdir $out

# slow corner, RVT and LVT
set_thread_count 4
foreach vt {R L} {
  foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Read the views of macros and blocks last, as the first library sets the units; their cells stay instances.
foreach view $views {
  read_liberty $view
}

# Bar the flop with Q (DFFHQx4), which has no scan twin, and the scan flops, which the layout puts in.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASR*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}

# Bar the weakest sizes, as the kit's flow does, to keep pin density down.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Bar every clock gate but the one the wrappers use.
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep every register of the text, stored as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates beyond the instantiated ones
set_clock_gating -cells ICGx1_ASAP7_75t_R

# sources and constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# build
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_hints $out/hints
write_netlist -flat $out/$top.v
file copy -force $sdc $out/$top.sdc
puts "synthesis: wrote $out/$top.v"
