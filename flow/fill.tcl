# Fill cells

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_built_stage detail_route

filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

extract_parasitics {*}$extraction_options -ext_model_file $extraction_rules
report_stage_timing fill

save_stage fill
