# Loading and saving a stage

proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
}

# A stepping that skips stages names the database that a stage starts from.
proc open_stage {name} {
  if {[info exists ::env(STAGE_INPUT)]} { set name $::env(STAGE_INPUT) }
  read_kit
  read_db $::build_dir/$name.odb
  read_sdc $::func_sdc
  source $::wire_rc
}

# Slow and fast corners, for the tree and every stage after it
proc read_kit_corners {} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

# A stage after the tree: port budgets count from the registers' mean clock arrival.
proc open_built_stage {name} {
  read_kit_corners
  read_db $::build_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  source $::wire_rc
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Cells of the spare pool, which every walk of the clock network or count of cells meets by name
proc is_spare {inst} { string match $::spare_pattern [$inst getName] }

# Instances of block masters whose master and name match
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Supply pins of every cell, also of cells added after the grid
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  foreach pin $::macro_supply_pins {
    add_global_connection -net $::power_net -pin_pattern "^[string map {! \\!} $pin]\$" -power
  }
  foreach pin $::macro_ground_pins {
    add_global_connection -net $::ground_net -pin_pattern "^[string map {! \\!} $pin]\$" -ground
  }
  global_connect
}

# The net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Faults that stop the flow: unconstrained endpoints, illegal macros and unconnected supply pins
proc check_flow_faults {name} {
  set block [ord::get_db_block]
  set faults {}

  set report $::build_dir/$name.setup.rpt
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
    lappend faults "$count unconstrained endpoints ($report)"
  }

  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro [$macro getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$macro getName] lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend faults "macro [$macro getName] is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < [$macro getName]} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "macros [$macro getName] and [$other getName] overlap"
      }
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }

  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "Fault: $fault" }
    error "$name: [llength $faults] faults"
  }
}

# Slack, the worst paths and the clock tree of a stage, both corners
proc report_stage_timing {name} {
  set report $::build_dir/$name.timing.rpt
  file delete $report
  foreach corner {slow fast} {
    set line [format "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $name $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
  }
  report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -scene fast -group_path_count 10 -fields {slew cap fanout} >> $report
  report_clock_skew -scene slow >> $report
  report_clock_skew -scene fast >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Spare pins kept clear of other nets
# Other nets' wires over a spare's pin leave a later change in metal no way to reach it. Where the settings
# name keep-out layers, the spares' tie nets come off their loads before global routing, every spare signal
# pin gets a keep-out on those layers, and the other nets are routed around them. After detailed routing
# the keep-outs come off and the tie nets, which a change would reroute anyway, are routed alone.
proc spare_pin_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_tie_nets {} {
  lmap net [[ord::get_db_block] getNets] { expr {[string match {spare_*_tie_*_low} [$net getName]] ? $net : [continue]} }
}

proc add_spare_keepouts {} {
  if {![info exists ::spare_keepout_layers]} return
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set loads 0
  foreach net [spare_tie_nets] {
    set pins {}
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend pins "[$inst getName] [[$iterm getMTerm] getName]"
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $held
      incr loads
    }
    $net setDoNotTouch 1
    odb::dbStringProperty_create $net spare_tie_loads [join $pins ,]
  }
  set boxes [spare_pin_boxes]
  foreach name $::spare_keepout_layers {
    set layer [$tech findLayer $name]
    foreach box $boxes { odb::dbObstruction_create $block $layer {*}$box }
  }
  puts "Spare keep-outs: [llength $boxes] spare pins kept clear on $::spare_keepout_layers, $loads tie loads taken off"
}

proc remove_spare_keepouts {} {
  if {![info exists ::spare_keepout_layers]} return
  set block [ord::get_db_block]
  set boxes [spare_pin_boxes]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $::spare_keepout_layers} continue
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $boxes} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  set expected [expr {[llength $boxes] * [llength $::spare_keepout_layers]}]
  if {$removed != $expected} { error "Spare keep-outs: $removed removed, $expected expected" }
  set loads 0
  foreach net [spare_tie_nets] {
    set property [odb::dbStringProperty_find $net spare_tie_loads]
    if {$property eq "NULL"} { error "Spare keep-outs: [$net getName] has no list of its loads" }
    $net setDoNotTouch 0
    foreach pin [split [$property getValue] ,] {
      lassign $pin inst_name pin_name
      set inst [$block findInst $inst_name]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [$inst findITerm $pin_name] connect $net
      $inst setDoNotTouch $held
      incr loads
    }
    $net setDoNotTouch 1
    odb::dbProperty_destroy $property
  }
  puts "Spare keep-outs: $removed removed, $loads tie loads connected again"
}
