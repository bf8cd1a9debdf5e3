# Netlist of a layout database for simulation

read_db $::env(NETLIST_IN)
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_IN)"
