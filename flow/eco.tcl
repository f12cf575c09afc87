# ECO on the routed design for the last timing misses

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_built_stage fill
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_guides $build_dir/antenna.guide
extract_parasitics {*}$extraction_options -ext_model_file $extraction_rules

# Misses at either corner, judged on extracted wires
proc timing_misses {} {
  set misses 0
  foreach corner {slow fast} {
    if {[worst_slack -max -scene $corner] < 0} { incr misses }
    if {[worst_slack -min -scene $corner] < 0} { incr misses }
  }
  return $misses
}

set rounds 0
while {[timing_misses] && $rounds < $eco_rounds} {
  incr rounds
  puts "ECO round $rounds"
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin {*}$eco_repair_options
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_options
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer
  filler_placement $fill_cells
  connect_supplies
  extract_parasitics {*}$extraction_options -ext_model_file $extraction_rules
}
puts "ECO: $rounds rounds"

# Cells that a stepping sizes up by name (eco_resizes in its settings), on a path that sign-off times worse
# than this extraction does
if {[info exists eco_resizes] && [llength $eco_resizes]} {
  remove_fillers
  global_route -start_incremental
  foreach {name master} $eco_resizes {
    set cell [get_cells $name]
    if {[llength $cell] != 1} { error "ECO: no cell $name to size" }
    puts "ECO: $name [get_property $cell ref_name] to $master"
    replace_cell $cell [get_lib_cells */$master]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer
  filler_placement $fill_cells
  connect_supplies
  extract_parasitics {*}$extraction_options -ext_model_file $extraction_rules
}

check_placement -verbose
check_antennas -report_file $build_dir/eco.antenna.rpt
report_stage_timing eco

save_stage eco
