# Stepping B outline on stepping A's routed database

source flow/settings.tcl
source flow/stage.tcl
source flow/clock_trunk.tcl
set_thread_count $threads

# B starts from A's routed netlist, not from its stitched one, because A's repairs rebuilt some logic cones and
# B must keep A's logic. Fill, diodes, wires, the clock tree and every buffer are taken off, and B places,
# builds its tree and repairs again.
read_kit
read_db $stepping_a_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set old_die_right [$die xMax]

# East strip on whole sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_sites [expr {[$core dx] / $site_width - $stepping_b_sites}]
set strip [expr {$strip_sites * $site_width}]
set core_right [expr {[$core xMax] - $strip}]
set die_right [expr {[$die xMax] - $strip}]
puts [format "Outline: strip of %d sites (%.2f um), core %.2f x %.2f um" $strip_sites [expr {$strip / double($dbu)}] \
  [expr {($core_right - [$core xMin]) / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
  if {[[$macro getBBox] xMax] > $core_right} { error "Outline: [$macro getName] reaches into the strip" }
}

# East pins before the edge moves: name, layer and centre
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMax] != $old_die_right} continue
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend east [list [$bterm getName] $layer [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A's layout comes off: fill, antenna diodes, buffers of the tree and of repairs, and every routed wire.
# A's netlist without fill is written first, as the reference that B's sign-off proves B equal to.
remove_fillers
write_verilog $build_dir/stepping_a.v
set diodes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $antenna_diode 0] && ![is_spare $inst]} { set inst } else continue
}]
foreach diode $diodes { odb::dbInst_destroy $diode }
# A's clock trunk is fixed and kept from repairs, so it is taken off here, and B's tree stage plans B's own.
set trunk [lmap inst [$block getInsts] { expr {[is_trunk $inst] ? $inst : [continue]} }]
foreach inst $trunk {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
}
foreach inst $trunk {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "Outline: [llength $trunk] trunk buffers of A taken off"
remove_buffers
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}
set left [lmap inst [$block getInsts] { expr {[is_trunk $inst] ? [$inst getName] : [continue]} }]
if {[llength $left]} { error "Outline: trunk buffers of A left after the buffers came off: $left" }
puts "Outline: [llength $diodes] diodes removed, [llength [$block getInsts]] instances left"

# Standard cells are placed again, so only the macros and the spare pool keep their places. The pool stays
# where A has it, since a later change in metal alone starts from both steppings' layouts.
set spares 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "Outline: spare [$inst getName] is not fixed in A" }
    incr spares
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
puts "Outline: $spares spares kept at A's places"

# The grid is rebuilt for the new outline.
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}

# Placement blockages, cut back to the new core. They are taken off while the rows are made, since
# initialize_floorplan would cut the rows under them too, and A's rows run under the pin window.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $core_right} { lappend blockages [list [$box xMin] [$box yMin] [expr {min([$box xMax], $core_right)}] [$box yMax]] }
  odb::dbBlockage_destroy $blockage
}

# Die, core and rows
foreach row [$block getRows] { odb::dbRow_destroy $row }
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$die_right / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -core_area [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {$core_right / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
# Rows that hold a placed cell are not cut, so the pool is unplaced while the rows are made, in place.
set pool [lmap inst [$block getInsts] { expr {[is_spare $inst] ? $inst : [continue]} }]
foreach inst $pool { $inst setPlacementStatus NONE }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $pool { $inst setPlacementStatus FIRM }

# Rows between the log SRAM's halo and the new east edge are a few um long, and no TopMetal1 stripe
# crosses them (the stripes stand at a quarter pitch from the core's west edge and every half pitch after).
# They would have no supply, so they are taken out.
set stripe_first [expr {[$core xMin] + round($topmetal1_pitch / 4 * $dbu)}]
set stripe_step [expr {round($topmetal1_pitch / 2 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set stripe [expr {$stripe_first + int(ceil(([$box xMin] - $stripe_first) / double($stripe_step))) * $stripe_step}]
  if {$stripe > [$box xMax]} {
    puts [format "Outline: row %s at x %.2f to %.2f um has no stripe and is removed" [$row getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    odb::dbRow_destroy $row
  }
}

# Tracks on the cell grid, over the new die
foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

foreach box $blockages { odb::dbBlockage_create $block {*}$box }

# East pins move with the edge, at their offsets along it.
foreach pin $east {
  lassign $pin name layer y
  place_pin -pin_name $name -layer $layer -location [list [expr {$die_right / double($dbu)}] $y] -force_to_die_boundary
}
puts "Outline: [llength $east] east pins moved"

set_routing_layers -signal $signal_layers

# Repairs in B size and buffer only, so that B's logic stays A's. The setting is kept in the database.
source $::env(KEEP_LOGIC_SCRIPT)

save_stage outline_b
