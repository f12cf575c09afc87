# Router access to the signal pins of every spare cell in a routed layout

# We cannot take the router's access points as they are, because the router finds them once for each cell
# master, orientation and track offset and not under the wiring of each instance. So every wire of the layout
# is held as a special wire, each spare gets a trial net that joins its own signal pins, and the router
# routes the trial nets. A pin at which the router is left with a violation against held wiring, or that has no
# access point, is not usable. The tie nets lose their wiring, because a change that takes a spare's inputs
# off its tie cell routes that net again.

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads

set def_file $::env(SPARE_ACCESS_DEF)
set table_file $::env(SPARE_ACCESS_TABLE)
if {![file readable $def_file]} { error "spare access: can't read $def_file" }
read_kit
read_def $def_file
set block [ord::get_db_block]

# Spares and their signal pins
set pins {}
set spares {}
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [[$inst getMaster] getName] eq $spare_tie} continue
  lappend spares $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    lappend pins $iterm
  }
}
if {![llength $spares]} { error "spare access: no cell matches $spare_pattern in $def_file" }
puts "Spare access: [llength $spares] spare cells, [llength $pins] signal pins"

# Tie nets
set tie_nets {}
foreach iterm $pins {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict set tie_nets [$net getName] $net
  $iterm disconnect
}
dict for {name net} $tie_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Held wiring
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $tie_nets [$net getName]]} continue
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
}
puts "Spare access: $held nets held"

# Trial nets
# The antenna diode has one pin, so it joins the trial net of its group's inverter.
set trial_nets {}
foreach inst $spares {
  set net [odb::dbNet_create $block trial_[$inst getName]]
  dict set trial_nets [$inst getName] $net
}
foreach iterm $pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq [lindex $antenna_diode 0]} {
    regsub {_diode_[0-9]+$} $name _inv_0 name
  }
  $iterm connect [dict get $trial_nets $name]
}

# Route the trial nets
set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
global_route
set drc_file [file rootname $table_file].drc.rpt
# Held wiring is never moved, so a violation against it stays, and the router would spend its remaining
# iterations on it. In A the count stood at 37 from the fourth iteration on.
detailed_route -output_drc $drc_file -or_seed $route_seed -droute_end_iter 8

# Violations that a trial net kept, by layer
set markers {}
set file [open $drc_file]
set type ""
set sources ""
foreach line [split [read $file] \n] {
  if {[regexp {violation type:\s*(.*)$} $line -> type]} continue
  if {[regexp {srcs:\s*(.*)$} $line -> sources]} continue
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
          $line -> x1 y1 x2 y2 layer]} continue
  set others {}
  set trials {}
  foreach source $sources {
    regsub {^net:} $source {} source
    if {[string match trial_* $source]} { lappend trials $source } else { lappend others $source }
  }
  foreach trial $trials {
    lappend markers [list $trial $type [join $others ,] $layer $x1 $y1 $x2 $y2]
  }
}
close $file

# Each violation counts against the trial net's pin that lies nearest to it, within half a micron.
set units [$block getDbUnitsPerMicron]
set blocked {}
foreach marker $markers {
  lassign $marker trial type others layer x1 y1 x2 y2
  set nearest ""
  set nearest_distance 0.5
  foreach iterm [[$block findNet $trial] getITerms] {
    set box [$iterm getBBox]
    set dx [expr {max([$box xMin] / double($units) - $x2, $x1 - [$box xMax] / double($units), 0)}]
    set dy [expr {max([$box yMin] / double($units) - $y2, $y1 - [$box yMax] / double($units), 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq "" || [dict exists $blocked $nearest]} continue
  dict set blocked $nearest "$type on $layer at [format %.2f,%.2f $x1 $y1] with [expr {$others eq "" ? "another trial net" : $others}]"
}

# Table
set table [open $table_file w]
puts $table [join {instance master pin direction access_points usable reason} \t]
set usable 0
set unusable {}
foreach iterm $pins {
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  set access [llength [$iterm getPrefAccessPoints]]
  set reason ""
  if {[dict exists $blocked $iterm]} { set reason [dict get $blocked $iterm] }
  if {!$access} { set reason "no access point" }
  if {$reason eq "" && [[$iterm getNet] getWire] eq "NULL"} { set reason "trial net not routed" }
  if {$reason eq ""} {
    set reason "routed without violations"
    incr usable
    set verdict yes
  } else {
    lappend unusable "[$inst getName]/[$mterm getName]"
    set verdict no
  }
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] [$mterm getName] [$mterm getIoType] \
    $access $verdict $reason] \t]
}
set count "Spare access: [llength $pins] pins on [llength $spares] spare cells, $usable usable, [llength $unusable] not usable"
puts $table "# $count"
close $table
puts $count
foreach pin $unusable { puts "Spare access: not usable $pin" }
