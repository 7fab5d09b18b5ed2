# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ISSUE AND RESULT PORTS
# Budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set issue_inputs [get_ports {iss_valid iss_first iss_last iss_act[*] iss_weight[*] res_shift rst_n}]
set_input_delay {*}$outside -max 450 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 650 [get_ports {res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*]}]

# SCAN PORTS
# The enable is left free here, so that the shift paths get hold repair.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# scan_en is 0 in operation and changes only between shifts, under the 10 ns
# shift clock: its setup is the shift mode's, and its hold stays at the edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
