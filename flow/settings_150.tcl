# Flow settings for xru, 150 MHz grade on stepping B's outline

source flow/settings.tcl

# Floorplan
# B's core of 4,286 sites, built directly from the grade's own netlist. The log SRAM stays where both
# steppings have it, ending at 87.5% of A's core width, so B's east pins keep their places under it.
set core_width 2057.28
set log_east_end [expr {0.875 * 2339.04}]
set stepping_b_share 1.0
set north_pin_limit_share 0.85
# Rows east of the log SRAM's halo are a few um long and no TopMetal1 stripe crosses them.
set remove_unstriped_rows 1
# Placed utilization after the scan swap, spare pool included: B's 48.09% with 5% more cell area
set utilization_target 0.48
set utilization_limit 0.4925

# Clocks
set clock_insertion_limits {clk 2.35 log_clk 2.7}

# Power, typical corner, on the workload's windows: B's release 1.3 figures at 150 MHz with 5% for the
# larger cell area
set full_power_limit_mw 32.8
set idle_power_limit_mw 1.78

# Clock tree
# The north region's few sinks come well ahead of the band's mean arrival behind their branch buffer alone, so
# they get a delay buffer below it, which feeds the tree builder as in B. Driven directly by that buffer, the
# sinks of the mended RTL's grade included u_cmd.pm_ready, a port register, whose clock came 0.746 ns ahead of
# the mean (sign-off's limit 0.5 ns) with a slew of 155 ps at the typical corner (limit 150 ps).
set trunk_delay_taps {north}
set trunk_delay_tap_buffer sg13g2_buf_4
set trunk_delay_tap_trees {north}
# Band east's and the seed region's branch buffers are an sg13g2_buf_8 here. Each takes 0.010 mW less in idle
# than an sg13g2_buf_16 at the typical corner, and both regions arrive ahead of band west, which with the north
# region sets the skew between regions. A layout with the sg13g2_buf_16 drew 1.798 mW in idle, over the limit.
set trunk_branch_sizes {seed sg13g2_buf_8 band_east sg13g2_buf_8}

# Routing
# In the first layouts 26 of the spares' 1,162 signal pins, all of them outputs, lay under other nets' Metal2,
# out of the router's reach for a later change. Metal2 is kept clear over every spare pin while the other nets
# are routed, and the spares' tie nets are routed after them.
set spare_keepout_layers {Metal2}

# ECO
# Cells that the routed layout sizes up by name, on a path that sign-off times worse than the flow's own
# extraction. None at present: the list follows one synthesis and placement, and is set again from the sign-off
# timing of each new layout.
set eco_resizes {}
