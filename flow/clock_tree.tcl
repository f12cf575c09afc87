# Clock tree

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
read_kit_corners
read_db $build_dir/detail_place.odb
read_sdc $func_sdc
source $wire_rc
estimate_parasitics -placement

# Port buffers
# Every switching port gets a buffer of its own, so the outside load and driver are isolated from the logic.
buffer_ports -inputs -outputs
detailed_placement

# Trees for clk and log_clk
set_cts_config -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -max_skew $clock_skew_limit
connect_supplies
detailed_placement

save_stage clock_tree
