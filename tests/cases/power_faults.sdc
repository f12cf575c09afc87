# One flop whose data toggles as often when idle as at full load
create_clock -name clk -period 7.14 [get_ports clk]
set_propagated_clock [all_clocks]
