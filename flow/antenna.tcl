# Antenna repair on the global routes

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_built_stage global_route

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_guides $build_dir/global_route.guide

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
connect_supplies
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $build_dir/antenna.rpt

estimate_parasitics -global_routing
report_stage_timing antenna

save_stage antenna
write_guides $build_dir/antenna.guide
