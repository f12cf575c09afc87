# Floorplan

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $flop_pattern [$master getName]]} {
    set master [$db findMaster [string map [list sg13g2_dfrbpq_ $scan_flop_prefix] [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fixed core, on whole sites and rows
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} { error "Floorplan: $size um is no whole number of $step um steps" }
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, netlist utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macros by query
foreach {name master pattern orientation} $macro_plan {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} { error "Floorplan: $name ($master, $pattern) matches [llength $found] instances" }
  set macro($name) [lindex $found 0]
}
proc macro_width {name} { expr {[[$::macro($name) getMaster] getWidth] / double($::dbu)} }
proc macro_height {name} { expr {[[$::macro($name) getMaster] getHeight] / double($::dbu)} }

# Columns: west macros, the north pin window, east macros, and the log SRAM ending at B's east edge
set stepping_b_right [expr {$core_left + $stepping_b_share * $core_width}]
set west_end [expr {$core_left + max([macro_width seed0], [macro_width schedule0] + 2 * $macro_halo + [macro_width schedule1])}]
set window_left [expr {$west_end + $macro_halo}]
set window_right [expr {$window_left + $north_window}]
set east_left [expr {$window_right + $macro_halo}]
set log_left [expr {$stepping_b_right - [macro_width log]}]
if {[info exists log_east_end]} { set log_left [expr {$core_left + $log_east_end - [macro_width log]}] }

# Rows from the north edge down, and S1 on the south edge
set n1_bottom [expr {$core_top - [macro_height seed0]}]
set n2_top [expr {$n1_bottom - $seed_channel}]
set n2_bottom [expr {$n2_top - [macro_height seed2]}]
set n3_top [expr {$n2_bottom - 2 * $macro_halo}]

set place(seed0) [list $core_left $n1_bottom]
set place(seed1) [list $east_left $n1_bottom]
set place(seed2) [list $core_left $n2_bottom]
set place(seed3) [list $east_left $n2_bottom]
set place(schedule0) [list $core_left [expr {$n3_top - [macro_height schedule0]}]]
set place(schedule1) [list [expr {$core_left + [macro_width schedule0] + 2 * $macro_halo}] [expr {$n3_top - [macro_height schedule1]}]]
set place(log) [list $log_left [expr {$n3_top - [macro_height log]}]]
set place(obs0) [list $core_left $core_bottom]
set south_window_left [expr {$core_left + [macro_width obs0] + $macro_halo}]
set south_window_right [expr {$south_window_left + $south_window}]
set place(obs1) [list [expr {$south_window_right + $macro_halo}] $core_bottom]

foreach {name master pattern orientation} $macro_plan {
  lassign $place($name) x y
  if {$x + [macro_width $name] > $stepping_b_right + 0.001} { error "Floorplan: $name ends east of stepping B's outline" }
  place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($name) setPlacementStatus FIRM
}

# Halos as placement blockages
foreach {name master pattern orientation} $macro_plan {
  set box [$macro($name) getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows without a supply stripe
# A row between the log SRAM's halo and a near east edge is a few um long, and no TopMetal1 stripe crosses
# it (the stripes stand at a quarter pitch from the core's west edge and every half pitch after).
if {[info exists remove_unstriped_rows] && $remove_unstriped_rows} {
  set core [$block getCoreArea]
  set stripe_first [expr {[$core xMin] + round($topmetal1_pitch / 4 * $dbu)}]
  set stripe_step [expr {round($topmetal1_pitch / 2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set stripe [expr {$stripe_first + int(ceil(([$box xMin] - $stripe_first) / double($stripe_step))) * $stripe_step}]
    if {$stripe > [$box xMax]} {
      puts [format "Floorplan: row %s at x %.2f to %.2f um has no stripe and is removed" [$row getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      odb::dbRow_destroy $row
    }
  }
}

# Pin window beside N3
# Every north-south route between the seed channel and the middle band passes the window, and cells placed
# beside N3 took the Metal2 that those routes need at its foot. The window is kept free of cells there.
set n3_bottom [expr {$n3_top - [macro_height schedule0]}]
odb::dbBlockage_create $block [expr {round($window_left * $dbu)}] [expr {round($n3_bottom * $dbu)}] \
  [expr {round($window_right * $dbu)}] [expr {round($n3_top * $dbu)}]

# Pins
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns { lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] }
  return $names
}
proc place_row {names layer edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set pin_limit [expr {$core_left + $north_pin_limit_share * $core_width}]
if {$window_right > $pin_limit || $south_window_right > $pin_limit} { error "Floorplan: a pin window reaches east of [format %.1f $pin_limit] um" }

place_row [ports_in_order $north_pins] $vertical_pin_layer north $window_left $window_right
place_row [ports_in_order $south_pins] $vertical_pin_layer south $south_window_left $south_window_right

set middle_bottom [expr {$core_bottom + [macro_height obs0] + $macro_halo}]
set middle_top [expr {$n3_top - [macro_height log] - $macro_halo}]
set middle_centre [expr {($middle_bottom + $middle_top) / 2}]
place_row [ports_in_order $west_pins] $horizontal_pin_layer west \
  [expr {$middle_centre - $west_port_span / 2}] [expr {$middle_centre + $west_port_span / 2}]

set east_top [expr {[lindex $place(log) 1] - $macro_halo}]
place_row [ports_in_order $east_pins] $horizontal_pin_layer east [expr {$east_top - $east_port_span}] $east_top

set_routing_layers -signal $signal_layers

save_stage floorplan
