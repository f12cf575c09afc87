# Metal-only ECO, second step: route the touched nets in a scratch design where every other wire is held

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
read_kit_corners

# The router moves the wires of untouched nets to make way for a new pin, FIXED wires and do-not-touch
# included. So every other net becomes a special net whose wire shapes are special wires, which the router
# keeps as they are. The session is a scratch design read from the patched DEF, and only the touched nets'
# wiring is taken from it.
read_def $build_dir/eco_patched.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
source $wire_rc

set touched {}
set file [open $build_dir/eco_nets.tsv]
foreach line [lrange [split [read $file] \n] 2 end] {
  if {$line eq ""} continue
  lassign [split $line \t] name type
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the patched design" }
  dict set touched $name $type
}
close $file

# Pins of the touched nets, by 5 um columns, to name the held wires that run over them on the lowest
# routing layer. Such a wire can leave a pin without access, and the router then stops (DRT-0073).
set access_layer [lindex [split $signal_layers -] 0]
set column [expr {5 * [$block getDbUnitsPerMicron]}]
set pin_columns {}
dict for {name type} $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    set pin [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set index [expr {[$box xMin] / $column}]} {$index <= [$box xMax] / $column} {incr index} {
      dict lappend pin_columns $index $pin
    }
  }
}
set covered {}

# Held nets
set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  lappend held_nets $net
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  incr held
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      if {[$layer getName] ne $access_layer} continue
      for {set index [expr {[$shape xMin] / $column}]} {$index <= [$shape xMax] / $column} {incr index} {
        if {![dict exists $pin_columns $index]} continue
        foreach pin [dict get $pin_columns $index] {
          lassign $pin pin_name x_min y_min x_max y_max
          if {[$shape xMin] < $x_max && $x_min < [$shape xMax] && [$shape yMin] < $y_max && $y_min < [$shape yMax]} {
            dict set covered "$pin_name under [$net getName]" 1
          }
        }
      }
    }
  }
  odb::dbWire_destroy $wire
}
puts "Metal ECO: $held nets held as special nets, [dict size $touched] nets to route"
foreach pair [dict keys $covered] { puts "Metal ECO: pin $pair on $access_layer" }

# Route with the flow's layers and adjustments
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
detailed_route -output_drc $build_dir/eco_route.drc.rpt -or_seed $route_seed \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer {*}$eco_route_options

# Antennas
# The router has already tried layer changes. A signal net that still breaks the rule gets the nearest free
# diode of the pool, and is routed again. A clock net gets no diode, since the leaf nets are at the fanout limit.
proc antenna_nets {} {
  set nets {}
  dict for {name type} $::touched {
    if {[check_antennas -net $name]} { lappend nets $name }
  }
  return $nets
}

proc free_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] ne [lindex $::antenna_diode 0]} continue
    set pin [$inst findITerm $::spare_diode_pin]
    if {[$pin getNet] eq "NULL"} { lappend diodes $inst }
  }
  return $diodes
}

# The diode goes to the net's input pin that lies nearest to a free diode.
proc nearest_diode {net diodes} {
  set best {}
  set best_distance inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    foreach diode $diodes {
      lassign [$diode getLocation] diode_x diode_y
      set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
      if {$distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
  }
  return $best
}

set violating [antenna_nets]
set diodes {}
if {[llength $violating]} {
  set free [free_diodes]
  global_route -start_incremental
  foreach name $violating {
    if {[dict get $touched $name] eq "CLOCK"} { error "clock net $name breaks the antenna rule after the router's layer changes" }
    set net [$block findNet $name]
    set diode [nearest_diode $net $free]
    if {$diode eq ""} { error "no free diode of the pool is left for net $name" }
    set free [lsearch -all -inline -not -exact $free $diode]
    [$diode findITerm $spare_diode_pin] connect $net
    odb::dbWire_destroy [$net getWire]
    lappend diodes [$diode getName] $name
    puts "Metal ECO: [$diode getName] on $name for its antenna ratio"
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_route.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer {*}$eco_route_options
  set violating [antenna_nets]
  if {[llength $violating]} { error "[llength $violating] nets still break the antenna rule: $violating" }
}
puts "Metal ECO: [expr {[llength $diodes] / 2}] diodes of the pool taken for antennas"
check_antennas -report_file $build_dir/eco_route.antenna.rpt

# The diodes join the spares in use, and the last step leaves their do-not-touch mark off
set file [open $build_dir/eco_diodes.tsv w]
puts $file "# Diodes of the pool connected for antenna ratios"
puts $file "instance\tpin\tnet"
foreach {diode name} $diodes { puts $file "$diode\t$spare_diode_pin\t$name" }
close $file
set file [open $build_dir/eco_spares.tsv a]
foreach {diode name} $diodes { puts $file "$diode\tantenna diode of $name" }
close $file

# Only the touched nets go on from here. Held shapes are dropped before the DEF is written, since some of
# them are patches that a special wire in DEF can't express.
foreach net $held_nets { $net destroySWires }
write_def $build_dir/eco_route.def
