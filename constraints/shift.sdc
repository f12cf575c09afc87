# Debrecen-XRU scan shift mode

# Clocks
# The tester drives both clocks at 50 MHz in phase, so clk and log_clk are timed together.
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name log_clk -period 20.0 [get_ports log_clk]
set_clock_uncertainty -setup 0.30 [get_clocks log_clk]
set_clock_uncertainty -hold 0.05 [get_clocks log_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# Scan enable selects the chains and test mode bypasses the reset synchronizers for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets high while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports log_rst_n]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set log_arrival [at_mean_arrival log_clk]

# Functional ports on clk at 40% of the period
set core_inputs [get_ports {cap_valid cap_resp[*] cap_exp[*] cap_xmask[*] cap_first cap_last pm_valid pm_data[*] omap_ready}]
set_input_delay {*}$core_arrival -max 8.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set core_outputs [get_ports {cap_ready pm_ready omap_valid omap_data[*] omap_last}]
set_output_delay {*}$core_arrival -max 8.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Functional ports on log_clk at 40% of the period
set_input_delay {*}$log_arrival -max 8.0 [get_ports log_ready]
set_input_delay {*}$log_arrival -min 0.0 [get_ports log_ready]
set_output_delay {*}$log_arrival -max 8.0 [get_ports {log_valid log_data[*]}]
set_output_delay {*}$log_arrival -min 0.0 [get_ports {log_valid log_data[*]}]

# Scan and test ports on clk at 40% of the period
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_arrival -max 8.0 $test_inputs
set_input_delay {*}$core_arrival -min 0.0 $test_inputs
set_output_delay {*}$core_arrival -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]
