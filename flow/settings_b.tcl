# Flow settings for xru, stepping B

source flow/settings.tcl

# Stepping A's build, whose routed database B starts from
set stepping_a_dir $::env(STEPPING_A_DIR)

# Floorplan
# B's core is the whole number of sites that brings B's placed design to 48% utilization, counted as the
# floorplan check counts it. 'make b-width' prints it from a build of B: the starting netlist (A's routed
# netlist without buffers) has 667,882 um2 of cells, B's placement adds 3.36% to 690,337 um2, the macros
# take 754,327 um2 and the core is 1,462.86 um high, so 2,057.42 um gives 48.0%, or 4,286 sites
# (2,057.28 um, 48.00%). The strip is the other 587 of A's 4,873 sites (281.76 um), and the log SRAM, which
# A placed to end at 87.5% of its core width, stays inside.
set stepping_b_sites 4286
set utilization_target 0.48
# The checks hold every macro inside B's own outline, and north and south pins out of the eastmost 15% of
# B's edges.
set stepping_b_share 1.0
set north_pin_limit_share 0.85

# Clock tree
# On B's placement the north region holds few sinks behind its delay tap, and in the layout that led to this
# setting, driven directly, they came 0.36 ns ahead of band west's mean arrival at the slow corner. The tap hands them
# to the tree builder instead, whose root below it stays, as in a region with more sinks.
set trunk_delay_tap_trees {north}

# ECO
# Sign-off timed the path from g_slice[4].u_slice.s2_candidate[17] to s3_index_valid[2] at -0.006 ns in run 31.
# Its first two cells are sg13g2_inv_1, the first driving 82 fF across 530 um at a slew of 0.52 ns, and they
# are sized up on the routed layout.
set eco_resizes {
  rebuffer18496 sg13g2_inv_4
  rebuffer18495 sg13g2_inv_2
}
