# Liberty view of the routed block at one corner

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $build_dir/final.odb

# The port drivers are left out, since the view's user times the block with its own drivers.
set corner $::env(VIEW_CORNER)
set sdc_in [open $func_sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $build_dir/views/liberty_$corner.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join [lsearch -all -inline -not -regexp [split $sdc_text \n] {^\s*set_driving_cell}] \n]
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_copy

extract_parasitics -for_timing -ext_model_file $extraction_rules
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
