# Congestion map of a placed stage
# The picture comes from OpenROAD's own global route of the stage's DEF, with the flow's layers and
# adjustments, so that its heat map has routing data behind it.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(PICTURE_REPORT)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Instances/* false} -display_option {Nets/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(PICTURE_PNG)
