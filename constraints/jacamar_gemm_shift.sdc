# CLOCKS
set period 10000
create_clock -name clk -period $period [get_ports clk]

# The divider's clock gate is held open by its test enable, so cfg_clk is
# clk itself.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 \
  [get_pins *clock_divider*/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST
# Shift: every flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# In test the resets bypass their synchronizers and come straight from the ports.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7*]

# PORT BUDGETS
# The tester drives and samples every port on clk, the resets too, since
# test_mode takes them straight to the registers; the AXI4-Lite ports keep
# their own clock. Outside budgets are shares of the shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]
set input_budget [expr {0.45 * $period}]
set output_budget [expr {0.50 * $period}]

# load, result, scan and reset ports
set core_inputs [get_ports {a_valid a_data[*] w_valid w_data[*] r_ready cfg_phase scan_in[*] rst_n}]
set core_outputs [get_ports {a_ready w_ready r_valid r_last r_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max $input_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $output_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite, interrupt and the configuration reset
set cfg_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready cfg_rst_n}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$cfg_outside -max $input_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $output_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
