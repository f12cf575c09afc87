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

  # The groups along B's edge reach the band that A keeps only beside the east port. Above and below the rows
  # where every logic kind lies within reach of the band's far edge, by straight-line distance with a margin
  # for the way round the macros, the band is blocked too, and its cells move west of B's edge.
  set edge [expr {round($spare_strip_edge * $dbu)}]
  set far_x [expr {($spare_strip_edge + $spare_strip_depth)}]
  set reach [expr {$spare_logic_reach - $spare_reach_margin}]
  set nearest {}
  foreach {kind master count} $spare_logic_kinds { dict set nearest $kind {} }
  foreach {name master x y orient} $spare_cells {
    if {[regexp {^spare_[a-z]+[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind] && [dict exists $nearest $kind]} {
      dict lappend nearest $kind [list $x $y]
    }
  }
  set window {}
  for {set y [expr {[$core yMin] / double($dbu)}]} {$y <= [$core yMax] / double($dbu)} {set y [expr {$y + 1.0}]} {
    set worst 0.0
    dict for {kind points} $nearest {
      set best Inf
      foreach point $points {
        lassign $point px py
        set best [expr {min($best, abs($far_x - $px) + abs($y - $py))}]
      }
      set worst [expr {max($worst, $best)}]
    }
    if {$worst <= $reach} { lappend window $y }
  }
  if {![llength $window]} { error "Spares: no row of the band that A keeps in the strip is within reach of every kind" }
  set window_low [expr {round([lindex $window 0] * $dbu)}]
  set window_high [expr {round([lindex $window end] * $dbu)}]
  odb::dbBlockage_create $block $edge [$core yMin] $strip_limit $window_low
  odb::dbBlockage_create $block $edge $window_high $strip_limit [$core yMax]

  # A column of sites narrower than two between these blockages and an earlier one, such as a macro's halo
  # that ends just west of B's edge, would take a lone filler, whose pSD alone is under the kit's minimum
  # pSD area (pSD.k). Such a column is blocked too.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set slivers 0
  foreach {low high} [list [$core yMin] $window_low $window_high [$core yMax]] {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set gap [expr {$edge - [$box xMax]}]
      set bottom [expr {max($low, [$box yMin])}]
      set top [expr {min($high, [$box yMax])}]
      if {$gap > 0 && $gap < 2 * $site_width && $bottom < $top} {
        odb::dbBlockage_create $block [$box xMax] $bottom $edge $top
        incr slivers
      }
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match $spare_pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set top [expr {$y + [[$inst getMaster] getHeight]}]
    if {$x + [[$inst getMaster] getWidth] > $edge && ($y < $window_low || $top > $window_high)} {
      $inst setLocation [expr {$edge - [[$inst getMaster] getWidth]}] $y
      incr moved
    }
  }
  puts [format "Spares: the band is kept from %.2f to %.2f um, %d cells moved west of B's edge, %d narrow columns blocked" \
    [expr {$window_low / double($dbu)}] [expr {$window_high / double($dbu)}] $moved $slivers]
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
