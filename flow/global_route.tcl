# Global route

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_built_stage shift_hold
add_spare_keepouts

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its congestion report only when some edge is over capacity, and the incremental route
# after the repairs writes it again, so the report is deleted before each route and counted after it.
set congestion_report $build_dir/global_route.congestion.rpt
proc overflow_edges {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
file delete $congestion_report
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report
puts "Global route: [overflow_edges $congestion_report] gcell edges over capacity before repair"

# Repair on routed wires
estimate_parasitics -global_routing
set_max_transition $data_slew_limit [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement -verbose
file delete $congestion_report
global_route -start_incremental
global_route -end_incremental
puts "Global route: [overflow_edges $congestion_report] gcell edges over capacity after repair"

estimate_parasitics -global_routing
report_stage_timing global_route

save_stage global_route
write_guides $build_dir/global_route.guide
