# Netlist of a stage, without its scan outputs

set source $::env(NETLIST_IN)
if {[file extension $source] eq ".v"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_verilog $source
  link_design $::env(NETLIST_TOP)
} else {
  read_db $source
}

# Take the scan outputs off, as the reference has none.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
