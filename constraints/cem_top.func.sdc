# Top constraints, functional mode

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10%, because their Liberty has a typical view only.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Hold scan off: the chains and the clock gates' test enables stay idle in this mode.
set_case_analysis 0 [get_ports scan_en]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring rst_core_n rst_ring_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {sym_valid[*] sym_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_in ring_shift ring_update}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]

# loads
set_load 2 [get_ports {dac_valid[*] dac_code[*]}]
set_load 2 [get_ports {ring_out scan_out[*]}]

# Count port budgets from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# symbols in
set symbol_inputs [get_ports {sym_valid[*] sym_data[*]}]
set_input_delay {*}$core_edge -max 420 $symbol_inputs
set_input_delay {*}$core_edge -min 0 $symbol_inputs

# codes out
set code_outputs [get_ports {dac_valid[*] dac_code[*]}]
set_output_delay {*}$core_edge -max 330 $code_outputs
set_output_delay {*}$core_edge -min 0 $code_outputs

# ring ports
set_input_delay {*}$ring_edge -max 5000 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out]

# scan ports: chain 33 runs on the ring clock, the others on the core clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 1500 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 1500 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 1500 [get_ports {scan_in[33]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$ring_edge -max 1500 [get_ports {scan_out[33]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[33]}]

# Drop setup on the chain ends: their budget belongs to the 10 ns shift clock, and they carry nothing while scan_en is low. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Bound the asynchronous resets to one core period up to their synchronizers' first flops, and drop hold, which no edge of theirs sets.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0 [get_ports rst_ring_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clk_ring clocks only the ring, so every path between the two clocks is a crossing of the handshake.
# The request, and the command fields that the ring holds while it is high, cross into clk_core. Bound them to one core period, so that the fields settle before the synchronized request can use them, and drop hold across the unrelated clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The acknowledge, the response held with it and the synchronized core reset cross into clk_ring. Bound them as the request, so that the response settles before the synchronized acknowledge takes it.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
