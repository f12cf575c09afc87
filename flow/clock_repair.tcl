# Timing repair after the clock tree

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_built_stage clock_tree
estimate_parasitics -placement

# Slew, load and fanout first, then setup at the slow corner and hold at the fast one
set_max_transition $data_slew_limit [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing clock_repair

save_stage clock_repair
