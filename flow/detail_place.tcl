# Placement repair and detailed placement

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_stage spares

# The scan enable is held by case analysis in the functional constraints, yet it still needs its buffer tree.
estimate_parasitics -placement
repair_design {*}$case_port_repair_options
connect_supplies

# Setup repair already at placement, so that the placed timing shows the paths that need more than sizing
# and buffering later, and not those that the first repair mends.
repair_timing -setup -setup_margin $setup_margin
connect_supplies

detailed_placement
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $build_dir/detail_place.timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report

# SRAM read paths, the worst of each macro
set sram_report $build_dir/detail_place.sram.rpt
file delete $sram_report
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  report_checks -path_delay max -through [get_pins -of_objects $macro -filter "direction == output"] -fields {slew cap fanout} >> $sram_report
}

save_stage detail_place
