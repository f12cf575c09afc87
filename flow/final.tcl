# Final database, checks and hand-off views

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

# Views for chip integration
set views $build_dir/views
file mkdir $views
write_verilog $views/$design.v
write_sdc -no_timestamp $views/$design.sdc
write_abstract_lef -bloat_occupied_layers $views/$design.lef
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/$design.spef
