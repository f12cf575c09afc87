# Flow settings for xru, stepping A

# A stepping with settings of its own names its file here. That file sources this one and then sets what differs.
if {[info exists ::env(STEPPING_SETTINGS)] && ![info exists ::reading_stepping_settings]} {
  set ::reading_stepping_settings 1
  source $::env(STEPPING_SETTINGS)
  unset ::reading_stepping_settings
  return
}

# The layout tool's own options
source $::env(LAYOUT_OPTIONS)

# Run
set design xru
set threads $::env(THREADS)
set build_dir $::env(BUILD_DIR)

# Kit
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set macro_lefs $::env(MACRO_LEFS)
set slow_libs [concat $::env(STDCELL_LIB) $::env(MACRO_LIBS)]
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Constraints
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)

# Wire values correlated with extraction, for every stage that times
set wire_rc $::env(WIRE_RC)

# Layers
# Metal1 carries the cell pins and rails, so signals are routed from Metal2 up.
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3
set track_pitch_x 0.48
set track_pitch_y 0.42

# Floorplan
# Outline fixed at RTL freeze from the placed design after the scan swap, which measured 681,603 um2 of
# cells and 754,327 um2 of macros. At 42% and 1.6:1 that needs 3.419 mm2, snapped here to 4,873 sites by
# 387 rows. The synthesized netlist alone would have given a core 1.2% narrower.
set core_width 2339.04
set core_height 1462.86
set utilization_target 0.42
set utilization_band 0.003
set core_margin 10.0
set stepping_b_share 0.875
set north_pin_limit_share 0.74
set macro_halo 10.0
# The channel between N1 and N2 carries the read data of all four seed SRAMs and the north port's write
# data, and all of it leaves through the channel's east end toward the expander. At 110 um that end was
# up to 3 tracks over on 29 gcell edges; at 130 um it has room.
set seed_channel 130.0
set north_window 180.0
set south_window 240.0
set west_port_span 400.0
set east_port_span 60.0

# Macros by query: name in the plan, master, instance pattern, orientation.
# Rows N1 (seed0, seed1), N2 (seed2, seed3), N3 (schedule0, schedule1, log) and S1 (obs0, obs1).
set macro_plan {
  seed0     RM_IHPSG13_1P_256x64_c2_bm_bist *seed*0*  R0
  seed1     RM_IHPSG13_1P_256x64_c2_bm_bist *seed*1*  R0
  seed2     RM_IHPSG13_1P_256x64_c2_bm_bist *seed*2*  MX
  seed3     RM_IHPSG13_1P_256x64_c2_bm_bist *seed*3*  MX
  schedule0 RM_IHPSG13_1P_256x32_c2_bm_bist *sched*0* R0
  schedule1 RM_IHPSG13_1P_256x32_c2_bm_bist *sched*1* R0
  log       RM_IHPSG13_2P_256x32_c2_bm_bist *log*     R0
  obs0      RM_IHPSG13_1P_256x64_c2_bm_bist *obs*0*   MX
  obs1      RM_IHPSG13_1P_256x64_c2_bm_bist *obs*1*   MX
}

# Pins by edge
set north_pins {pm_valid pm_ready pm_data[*]}
set south_pins {omap_valid omap_ready omap_last omap_data[*] clk log_clk rst_n log_rst_n scan_en test_mode scan_in[*] scan_out[*]}
set west_pins {cap_valid cap_ready cap_first cap_last cap_resp[*] cap_exp[*] cap_xmask[*]}
set east_pins {log_valid log_ready log_data[*]}

# Power grid
set power_net VDD
set ground_net VSS
set macro_supply_pins {VDD! VDDARRAY!}
set macro_ground_pins {VSS!}
set rail_width 0.44
set metal5_width 2.2
# 14 rows a pitch and half a row of offset put every Metal5 strap midway between two rails.
set metal5_pitch 52.92
set metal5_offset 17.01
set metal5_macro_pitch 20.0
set topmetal1_width 6.0
set topmetal1_pitch 120.0
# The rail vias under each TopMetal1 stripe stack up through Metal2 to Metal4 at every row. Kept to two
# columns of cuts, each stack closes about 1 um of those layers in place of the stripe's 6 um.
set rail_via_columns 2
set seed_channel_stack_reach 100.0
set window_stack_reach 30.0

# Scan
set scan_chains 16
set scan_balance 0.05
set flop_pattern sg13g2_dfrbpq_*
set scan_flop_prefix sg13g2_sdfrbpq_
set lockup_latch sg13g2_dllrq_1
set clock_gate_cell sg13g2_slgcp_1
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# Spare cells
# A pool of unused cells for a later fix in metal and vias alone. Every pool cell is named
# spare_<group>_<kind>_<n>, its tie cells spare_<group>_tie_<n>, and every check that counts or walks flops,
# clocks or cells meets them by this pattern. Kinds: name, master, cells a group.
set spare_pattern spare_*
set spare_logic_kinds {
  nand2 sg13g2_nand2_1       1
  nor2  sg13g2_nor2_1        1
  inv   sg13g2_inv_1         1
  buf   sg13g2_buf_1         1
  aoi21 sg13g2_a21oi_1       1
  oai21 sg13g2_o21ai_1       1
  mux2  sg13g2_mux2_1        1
  xnor2 sg13g2_xnor2_1       1
  delay sg13g2_dlygate4sd3_1 1
  diode sg13g2_antennanp     1
}
# Flops, gates and clock buffers go in about a third of the groups, since their reach is twice that of the logic.
set spare_clock_kinds {
  flop  sg13g2_sdfrbpq_1 1
  gate  sg13g2_slgcp_1   1
  leaf  sg13g2_buf_4     1
  drive sg13g2_buf_8     1
}
set spare_logic_reach 300.0
set spare_clock_reach 600.0
set spare_tie sg13g2_tielo
set spare_diode_pin A
# The kit's Liberty allows a fanout of 8, tie nets too.
set spare_tie_fanout 8
# B gives up the strip east of its edge, so no spare stands there, and A's own cells in the strip are kept within
# this depth of B's edge, where the groups along that edge reach them.
set spare_strip_depth 150.0
# The band is kept only where every logic kind lies within reach less this margin, by straight-line distance.
set spare_reach_margin 20.0

# Placement
# Cells gather at the target density although the core averages about a third, and at 0.60 those clusters
# left some gcell edges a track short at global route.
set place_density 0.50
set place_seed 1

# Corners for the tree and later stages
set fast_libs [concat $::env(FAST_STDCELL_LIB) $::env(FAST_MACRO_LIBS)]
set extraction_rules $::env(EXTRACTION_RULES)

# Clock tree
# The kit's Liberty limits every net, clocks too, to a fanout of 8.
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set clock_skew_limit 0.3
# Delay buffers of the tree that sit this close above a clock gate are moved below it.
set gate_chain_reach 50.0
set macro_clock_pins {A_CLK B_CLK}
set synchronizer_patterns {*_sync.first_stage* *_sync.q$* *_reset.first_stage* *_reset.second_stage*}
set clock_leaf_buffer sg13g2_buf_4
# Intrinsic delay (ns) and slope (ns/pF) of each tree buffer at the slow corner and 0.1 ns input slew
set clock_buffer_delay {
  sg13g2_buf_2 {0.128 2.40}
  sg13g2_buf_4 {0.155 1.27}
  sg13g2_buf_8 {0.128 0.609}
  sg13g2_buf_16 {0.127 0.308}
}
# 40 ps a buffer cost 0.06 ns of insertion delay at the typical corner at global route.
set clock_resize_tolerance 0.04
# The north region's registers sit behind a small branch buffer of their own, and in the layouts that led to
# this setting came 0.41 ns (A) and 0.30 ns (B) ahead of band west's mean arrival. A buffer between the branch buffer and the
# tree below it delays them, and the tree builder's own root below that buffer stays. The buffer alone left
# A 0.281 ns and B 0.322 ns apart, since it took the place of that root.
set trunk_delay_taps {north}
set trunk_delay_tap_buffer sg13g2_buf_4
# The number of registers in the north region follows the placement. With eight or fewer the tap drove them
# directly, and in A's layout from the RTL with the log FIFO's reset mends, where eight stood there, the clock
# of u_cmd.pm_ready, a port register, came 0.625 ns ahead of the mean (sign-off's port skew limit 0.5 ns). The
# tap therefore always feeds the tree builder, whose root below it stays, as in a region with more sinks.
set trunk_delay_tap_trees {north}

# Repairs
# Hold into the SRAMs needs a margin of about 0.1 ns to survive extraction: hold at the fast corner falls by
# about 0.05 ns from the tree's repair to sign-off.
set hold_margin 0.1
# Sign-off's worst setup path reads 0.09 to 0.13 ns worse than the flow's own extraction of the routed design,
# and sign-off extracts about 12% more capacitance, so repairs aim 0.15 ns past zero and keep 12% of each slew
# and capacitance limit in hand.
set setup_margin 0.15
set slew_margin 12
set cap_margin 12
# The fail and X bits and the mask words reach across the block. Left to the library's limit, their drivers
# end with slews above 1 ns, where sign-off's larger capacitance costs most: in one trial sign-off read such a
# path 0.56 ns or more below the flow's own figure. Repairs hold data slews to this value.
set data_slew_limit 1.0

# Global route
# Metal2 carries most pin access, so it keeps the most room, and the upper layers give up little.
set route_adjustments {Metal2 0.55 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set congestion_iterations 100

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30

# Detailed route
set route_seed 0

# Fill
# Decap cells break the kit's Metal1 spacing rule beside some cells, so rows get plain fill alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_rounds 2
# The ECO works on extracted wires, and from there sign-off read hold about 0.03 ns lower, so its hold
# repair aims at this margin and leaves the endpoints that already clear it alone.
set eco_hold_margin 0.05
