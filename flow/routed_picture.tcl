# Picture of the routed layout without fill cells

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
