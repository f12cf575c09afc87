# Picture of a placed stage

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
