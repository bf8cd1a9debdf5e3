# Tile constraints, scan shift mode

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan on: every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {sym_valid sym_data[*] nbr_lo_valid nbr_lo_data[*] nbr_hi_valid nbr_hi_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {hist_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {prof_data[*] prof_load ctl_bypass rst_core_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]

# loads
set_load 2 [get_ports {dac_valid dac_code[*]}]
set_load 2 [get_ports {scan_out[*]}]

# Count port budgets from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# scan ports
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Keep the functional budgets: the top's paths to the tile do not change with the clock.
set symbol_inputs [get_ports {sym_valid sym_data[*] nbr_lo_valid nbr_lo_data[*] nbr_hi_valid nbr_hi_data[*]}]
set_input_delay {*}$outside -max 250 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs
set_input_delay {*}$outside -max 400 [get_ports {hist_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hist_data[*]}]
set control_inputs [get_ports {prof_data[*] prof_load ctl_bypass rst_core_n}]
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 400 [get_ports {dac_valid dac_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_valid dac_code[*]}]
