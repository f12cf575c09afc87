# Floorplan and scan targets of a placed design

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc pass {text} { puts "pass $text" }
proc um {value} { expr {$value / double($::dbu)} }

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set stepping_b_right [expr {[$core xMin] + round($stepping_b_share * [$core dx])}]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# Utilization: cells and macros over the core, the spare pool counted in and also shown apart
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spares 0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
  if {[string match $spare_pattern [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set without_spares [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]
# Settings with utilization_limit hold utilization under that ceiling, in place of the band around the target.
if {[info exists utilization_limit]} {
  set text [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2), limit %.2f%%; %d spare cells (%s) of %.0f um2 counted in, %.2f%% without them" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $utilization_limit}] $spares $spare_pattern $spare_area $without_spares]
  if {$utilization > $utilization_limit} { fault $text } else { pass $text }
} else {
  set text [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2), target %.1f%% +- %.1f; %d spare cells (%s) of %.0f um2 counted in, %.2f%% without them" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $utilization_target}] [expr {100 * $utilization_band}] \
    $spares $spare_pattern $spare_area $without_spares]
  if {abs($utilization - $utilization_target) > $utilization_band} { fault $text } else { pass $text }
}

# Macros: found by plan, inside B's outline, in their orientation
foreach {name master pattern orientation} $macro_plan {
  set found [lmap inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { set inst } else continue
  }]
  if {[llength $found] != 1} { fault "macro $name ($pattern) matches [llength $found] instances"; continue }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > $stepping_b_right || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside stepping B's outline"
  } else {
    pass "macro $name inside stepping B's outline"
  }
  if {[$inst getOrient] ne $orientation} { fault "macro $name is [$inst getOrient], planned $orientation" } else { pass "macro $name is $orientation" }
}

# Halos: no cell overlaps a macro or its halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      if {$intruders < 10} { puts "  [$cell getName] lies in the halo of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders} { fault "$intruders cells lie in macro halos" } else { pass "macro halos are clear" }

# Pins: edge by the plan, north and south pins west of the limit
set pin_limit [expr {[$core xMin] + round($north_pin_limit_share * [$core dx])}]
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach edge {north south west east} {
  set patterns [set ${edge}_pins]
  set misplaced 0
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set listed 0
    foreach pattern $patterns { if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $name]} { set listed 1 } }
    if {!$listed} continue
    incr count
    set box [$bterm getBBox]
    set layers [lmap bpin [$bterm getBPins] { lmap shape [$bpin getBoxes] { [$shape getTechLayer] getName } }]
    switch $edge {
      north { set on [expr {[$box yMax] == [$die yMax]}] }
      south { set on [expr {[$box yMin] == [$die yMin]}] }
      west  { set on [expr {[$box xMin] == [$die xMin]}] }
      east  { set on [expr {[$box xMax] == [$die xMax]}] }
    }
    if {!$on} { puts "  $name is not on the $edge edge"; incr misplaced }
    if {$edge in {north south} && [$box xMax] > $pin_limit} { puts "  $name lies east of [format %.1f [um $pin_limit]] um"; incr misplaced }
    foreach layer [join $layers] {
      if {$layer ni $allowed_layers} { puts "  $name is on $layer"; incr misplaced }
    }
  }
  if {$count == 0} { fault "no $edge pins found" } elseif {$misplaced} { fault "$misplaced of $count $edge pins misplaced" } else { pass "$count $edge pins in place" }
}

# Routing layers: signals on Metal1 to Metal5, nothing on TopMetal2
lassign [split $signal_layers -] lowest highest
if {$lowest ni $allowed_layers || $highest ni $allowed_layers || $highest ne $top_signal_layer} {
  fault "signal layers $signal_layers leave Metal1 to $top_signal_layer"
} else {
  pass "signal layers $signal_layers"
}
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
}
if {$top_shapes} { fault "$top_shapes supply shapes on TopMetal2" } else { pass "TopMetal2 is unused" }

# Scan chains: traced from each scan input, through buffers, inverter pairs and lockup latches, to its scan output
proc next_in_chain {net depth {inverted 0}} {
  if {$depth > 64} { return {} }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [list [expr {$inverted ? "inverted" : "port"}] [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
    } elseif {$master eq $::lockup_latch && $pin eq "D"} {
      lappend found {*}[next_in_chain [[$inst findITerm Q] getNet] [expr {$depth + 1}] $inverted]
    } elseif {[string match *buf* $master] || [string match *dly* $master] || [string match *inv* $master]} {
      set polarity [expr {[string match *inv* $master] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_in_chain [$out getNet] [expr {$depth + 1}] $polarity] }
      }
    }
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fault "chain $chain has no scan input"; continue }
  set net [$port getNet]
  set length 0
  set end ""
  while {$length <= [llength $cells]} {
    set next [next_in_chain $net 0]
    if {[llength $next] != 1} { break }
    lassign [lindex $next 0] kind object
    if {$kind eq "inverted"} { set end inverted; break }
    if {$kind eq "port"} { set end $object; break }
    incr length
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$end eq "inverted"} { fault "chain $chain is inverted after $length flops"; continue }
  if {$end ne "$scan_out_port\[$chain\]"} { fault "chain $chain breaks after $length flops"; continue }
  lappend lengths $length
}
if {[llength $lengths] == $scan_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set text "$scan_chains chains of $shortest to $longest flops"
  if {$longest > $shortest * (1 + $scan_balance)} { fault "$text, beyond [expr {100 * $scan_balance}]%" } else { pass $text }
}

if {[llength $faults]} {
  puts "Floorplan check: [llength $faults] faults"
  exit 1
}
puts "Floorplan check: all targets met"
