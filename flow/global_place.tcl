# Global placement

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_stage scan_swap

set_routing_layers -signal $signal_layers
global_placement -density $place_density -timing_driven {*}[placement_seed_options $place_seed]

save_stage global_place
