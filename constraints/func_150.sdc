# Debrecen-XRU functional mode, 150 MHz grade

# Clocks
create_clock -name clk -period 6.66 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name log_clk -period 10.0 [get_ports log_clk]
set_clock_uncertainty -setup 0.30 [get_clocks log_clk]
set_clock_uncertainty -hold 0.05 [get_clocks log_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set log_arrival [at_mean_arrival log_clk]

# Capture front end, west, on clk
# Each interface keeps the share of the core period that it had at 140 MHz (2.9 ns of 7.14), and the
# neighbours meet the same shares.
set west_inputs [get_ports {cap_valid cap_resp[*] cap_exp[*] cap_xmask[*] cap_first cap_last}]
set_input_delay {*}$core_arrival -max 2.70 $west_inputs
set_input_delay {*}$core_arrival -min 0.0 $west_inputs
set_output_delay {*}$core_arrival -max 2.70 [get_ports cap_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports cap_ready]

# Pattern memory controller, north, on clk
set north_inputs [get_ports {pm_valid pm_data[*]}]
set_input_delay {*}$core_arrival -max 3.36 $north_inputs
set_input_delay {*}$core_arrival -min 0.0 $north_inputs
set_output_delay {*}$core_arrival -max 3.36 [get_ports pm_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports pm_ready]

# Observability map, south, on clk
set south_outputs [get_ports {omap_valid omap_data[*] omap_last}]
set_output_delay {*}$core_arrival -max 2.98 $south_outputs
set_output_delay {*}$core_arrival -min 0.0 $south_outputs
set_input_delay {*}$core_arrival -max 2.98 [get_ports omap_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports omap_ready]

# Failure log, east, on log_clk
set east_outputs [get_ports {log_valid log_data[*]}]
set_output_delay {*}$log_arrival -max 4.5 $east_outputs
set_output_delay {*}$log_arrival -min 0.0 $east_outputs
set_input_delay {*}$log_arrival -max 4.5 [get_ports log_ready]
set_input_delay {*}$log_arrival -min 0.0 [get_ports log_ready]

# Scan and test ports, south, on clk at 40% of the period
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_arrival -max 2.664 $test_inputs
set_input_delay {*}$core_arrival -min 0.0 $test_inputs
set_output_delay {*}$core_arrival -max 2.664 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous resets
# The core reset asserts at once and the log reset reaches the log side at once. Both are also sampled by two
# flops in clk, and every release goes through a reset synchronizer. Both resets get an input delay on clk at 40%
# of its period, like the test ports, so that the flops that sample them are timed. Only the wire to the
# synchronizers is bounded, and hold is not checked.
set_input_delay {*}$core_arrival -max 2.664 [get_ports {rst_n log_rst_n}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {rst_n log_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n log_rst_n}]
set_false_path -hold -from [get_ports {rst_n log_rst_n}]

# Crossings between clk and log_clk
# The clocks are asynchronous and every crossing goes through a synchronizer or is held stable by one
# (the log FIFO's Gray pointers and its words), so each path is bounded to less than one clk period and hold is not checked.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks log_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks log_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks log_clk]
set_false_path -hold -from [get_clocks log_clk] -to [get_clocks clk]
