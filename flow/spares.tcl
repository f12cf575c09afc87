# Spare cells for a later change in metal and vias alone

source flow/settings.tcl
source flow/stage.tcl
source flow/spare_pool.tcl
set_thread_count $threads
open_stage scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Strip that B gives up
# No spare stands in it, so A's own cells there are kept within reach of the groups along B's edge. A
# blockage covers the rest of the strip, and the cells in it move to its edge ahead of legalization.
set core [$block getCoreArea]
set strip_limit [expr {round(($spare_strip_edge + $spare_strip_depth) * $dbu)}]
if {$strip_limit < [$core xMax]} {
  odb::dbBlockage_create $block $strip_limit [$core yMin] [$core xMax] [$core yMax]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $strip_limit} {
      $inst setLocation [expr {$strip_limit - $width}] $y
      incr moved
    }
  }
  puts [format "Spares: %d cells moved out of the strip beyond %.2f um" $moved [expr {$strip_limit / double($dbu)}]]
}

# Pool cells at their planned places, fixed, so that legalization places the other cells around them
set orientations {N R0 FS MX}
set groups [dict create]
foreach {name master x y orient} $spare_cells {
  if {[$block findInst $name] ne "NULL"} { error "Spares: $name already exists" }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get $orientations $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  regexp {^spare_([a-z]+[0-9]+)_} $name -> group
  dict lappend groups $group $inst
}

# Ties
# Every input is held low by a tie cell of its own group, at most a fanout limit's worth of pins to a tie.
# The antenna diodes stay unconnected.
set tie_output [lindex $tie_low 1]
dict for {group insts} $groups {
  set ties [lmap inst $insts { expr {[[$inst getMaster] getName] eq $spare_tie ? $inst : [continue]} }]
  set pins {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] in [list $spare_tie [lindex $antenna_diode 0]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
  }
  if {[llength $pins] > [llength $ties] * $spare_tie_fanout} { error "Spares: group $group has too few ties" }
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $pins 0 [expr {$spare_tie_fanout - 1}]] { $iterm connect $net }
    set pins [lrange $pins $spare_tie_fanout end]
    $net setDoNotTouch 1
  }
}

# Spares that no repair, recovery or buffer removal may change. Flops and clock gates stay free, since
# the tree builder stops on a register that it may not touch.
set free {}
foreach {kind master count} $spare_clock_kinds {
  if {$kind in {flop gate}} { lappend free $master }
}
set held 0
foreach inst [dict values $groups] {
  foreach cell $inst {
    if {[[$cell getMaster] getName] in $free} continue
    $cell setDoNotTouch 1
    incr held
  }
}
connect_supplies

set area 0
set count 0
foreach {name master x y orient} $spare_cells {
  set cell [$db findMaster $master]
  set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu) / $dbu}]
  incr count
}
puts [format "Spares: %d cells in %d groups, %.1f um2, ties included, %d of them held from repairs" \
  $count [dict size $groups] $area $held]

save_stage spares
