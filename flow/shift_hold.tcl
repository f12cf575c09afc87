# Hold repair in scan shift
# In shift both clocks run in phase and are timed together, so the crossings between them, which the
# functional constraints leave without a hold check, need their own hold repair.

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
read_kit_corners
read_db $build_dir/clock_repair.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
source $wire_rc
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing shift_hold

save_stage shift_hold
