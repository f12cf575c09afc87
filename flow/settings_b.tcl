# Flow settings for xru, stepping B

source flow/settings.tcl

# Stepping A's build, whose routed database B starts from
set stepping_a_dir $::env(STEPPING_A_DIR)

# Floorplan
# The strip is 12.5% of A's core width, rounded down to whole sites (609 of 4,873), so that the log SRAM,
# which A placed to end at 87.5%, stays inside. B's core is then 2,046.72 by 1,462.86 um.
set strip_share [expr {1.0 - $stepping_b_share}]
set utilization_target 0.48
# The checks hold every macro inside B's own outline, and north and south pins out of the eastmost 15% of
# B's edges.
set stepping_b_share 1.0
set north_pin_limit_share 0.85
