# Supply sources for sign-off: where the chip's TopMetal2 straps are assumed to cross our TopMetal1 stripes

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch 100.0
set core [$block getCoreArea]
set first [expr {ceil([$core yMin] / double($dbu) / $strap_pitch) * $strap_pitch}]

# One line of TOML a stripe, for the [power] table of the sign-off configuration
foreach net [list $power_net $ground_net] {
  set stripes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $supply_pin_layer} continue
      if {[$shape getDY] < [$shape getDX]} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      set points {}
      for {set y $first} {$y * $dbu <= [$shape yMax] && $y * $dbu <= [$core yMax]} {set y [expr {$y + $strap_pitch}]} {
        if {$y * $dbu < [$shape yMin]} continue
        lappend points [format {["%s", %.2f, %.1f]} $supply_pin_layer $x $y]
      }
      if {[llength $points]} { lappend stripes [list $x "  [join $points {, }],"] }
    }
  }
  if {![llength $stripes]} { error "no $supply_pin_layer stripes on $net" }
  puts "sources.$net = \["
  foreach stripe [lsort -real -index 0 $stripes] { puts [lindex $stripe 1] }
  puts "\]"
}
