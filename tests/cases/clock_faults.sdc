# A clock on a tree of 30 small buffers, three gates in series and two ungated flops
create_clock -name clk -period 7.14 [get_ports clk]
set_propagated_clock [all_clocks]
