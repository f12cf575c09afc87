# The flag gate, the admission register and the feedthrough, with no chain slice and no SRAM
create_clock -name clk -period 6.66 [get_ports clk]
create_clock -name log_clk -period 10.0 [get_ports log_clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 2.70 [get_ports {cap_valid cap_first}]
set_output_delay -clock clk 2.70 [get_ports cap_ready]
