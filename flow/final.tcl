# Final database and its checks

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_built_stage eco

connect_supplies
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net
drt::check_drc -output_file $build_dir/final.drc.rpt
save_stage final
