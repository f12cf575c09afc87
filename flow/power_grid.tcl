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

# Rail stacks beside the pin window
# Every signal of the seed channel turns into the pin window at the channel's centre, and beside the window
# the stacks from the rails up to the TopMetal1 stripes took the Metal3 track over each rail, so the gcells
# under those stripes ran a few tracks over. From 100 um inside the seed SRAMs' ends to 30 um into the
# window, over the height of both seed rows, the rails take no stack. They are fed from the stripes
# farther along the channel, and the window's own rails from its inner stripes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc planned_macro {name} {
  foreach {plan master pattern orientation} $::macro_plan {
    if {$plan eq $name} { return [lindex [find_macros $master $pattern] 0] }
  }
}
set west_end [[[planned_macro seed0] getBBox] xMax]
set east_start [[[planned_macro seed1] getBBox] xMin]
set channel_bottom [[[planned_macro seed2] getBBox] yMin]
set channel_top [[[planned_macro seed0] getBBox] yMin]
proc in_reach {x y} {
  if {$y < $::channel_bottom || $y > $::channel_top} { return 0 }
  set inside [expr {round($::seed_channel_stack_reach * $::dbu)}]
  set outside [expr {round($::window_stack_reach * $::dbu)}]
  expr {($x >= $::west_end - $inside && $x <= $::west_end + $outside) || ($x >= $::east_start - $outside && $x <= $::east_start + $inside)}
}
set removed 0
foreach name [list $power_net $ground_net] {
  foreach swire [[$block findNet $name] getSWires] {
    set stacks {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      lassign [$sbox getViaXY] x y
      if {[in_reach $x $y] && [[[$sbox getBlockVia] getBottomLayer] getName] eq "Metal1"} { dict set stacks "$x $y" 1 }
    }
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
      } else {
        if {[[$sbox getTechLayer] getName] in {Metal1 TopMetal1}} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
      if {[dict exists $stacks "$x $y"]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "Power grid: $removed rail via and pad shapes taken out beside the pin window"

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage power_grid
