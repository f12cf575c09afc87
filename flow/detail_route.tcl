# Detailed route

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_built_stage antenna

set_routing_layers -signal $signal_layers -clock $signal_layers
read_guides $build_dir/antenna.guide

detailed_route -output_drc $build_dir/detail_route.drc.rpt -or_seed $route_seed \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer

# Spare tie nets, routed alone once the keep-outs are off
if {[info exists spare_keepout_layers]} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  remove_spare_keepouts
  global_route -end_incremental
  detailed_route -output_drc $build_dir/detail_route_ties.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer
}
check_antennas -report_file $build_dir/detail_route.antenna.rpt

extract_parasitics {*}$extraction_options -ext_model_file $extraction_rules
report_stage_timing detail_route

save_stage detail_route
