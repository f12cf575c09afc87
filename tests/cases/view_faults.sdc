# Constraints that leave the output cap_ready without a delay
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]

set_input_delay -clock clk -max 2.9 [get_ports {cap_valid cap_first}]
set_input_delay -clock clk -min 0.0 [get_ports {cap_valid cap_first}]
