# Settings of the fault cases for the limits that a grade may set, each below what its small case measures

source flow/settings.tcl

# clock_faults.def: clk reaches its sinks after 3.04 ns
set clock_insertion_limits {clk 2.35}

# power_faults.def: 0.015 mW in both windows
set full_power_limit_mw 0.010
set idle_power_limit_mw 0.010

# floorplan_faults.def: 12.73% placed utilization
set utilization_limit 0.10
