# Power grid

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_stage floorplan

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# The Metal5 straps run parallel to the rails, so each one is centred between two rails and the Metal1 to Metal5
# connect makes no via. The connect is there because pdngen reports every rail under a Metal5 strap as an
# unrepaired channel (PDN-0179) unless the two layers are paired.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs take their supply on upright Metal4 pins, so Metal5 straps cross every macro at a pitch that meets each pin group.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_macro_pitch -offset [expr {$metal5_macro_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage power_grid
