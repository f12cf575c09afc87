# Hand-off views read back, one part a run: the abstract against the routed layout, the netlist, parasitics
# and constraints in the timer at one corner, or the registers' clock arrivals as the Liberty views count them

set design $::env(CHECK_DESIGN)
set faults 0
proc fault {text} { incr ::faults; puts "FAIL $text" }
proc pass {text} { puts "pass $text" }

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Shapes as {layer xMin yMin xMax yMax}, moved by an origin
proc shapes {boxes x0 y0} {
  lmap box $boxes {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
      [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]
  }
}

proc routing_layer {layer} { expr {$layer ne "NULL" && [$layer getType] eq "ROUTING"} }

if {$::env(CHECK_PART) eq "abstract"} {
  set limits [open $::env(CHECK_LIMITS)]
  set text [read $limits]
  close $limits
  if {![regexp -line {^\s*top_supply_layer\s*=\s*"([^"]+)"} $text -> supply_layer]} { error "$::env(CHECK_LIMITS) names no supply layer" }

  read_lef $::env(CHECK_LEF)
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { error "$::env(CHECK_LEF) has no macro $design" }
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set dbu [$block getDbUnitsPerMicron]

  # Outline
  set text [format "abstract outline %.3f x %.3f um, layout %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} { fault $text } else { pass $text }

  # Ports: direction, use and every shape
  set matched 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { fault "port $name is missing from the abstract"; continue }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      fault "port $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
      continue
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] { lappend layout_shapes {*}[shapes [$bpin getBoxes] $x0 $y0] }
    set abstract_shapes {}
    foreach mpin [$mterm getMPins] { lappend abstract_shapes {*}[shapes [$mpin getGeometry] 0 0] }
    if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
      fault "port $name has [llength $abstract_shapes] shapes in the abstract and [llength $layout_shapes] in the layout, not the same: [lrange [lsort $abstract_shapes] 0 1] against [lrange [lsort $layout_shapes] 0 1]"
      continue
    }
    if {![llength $layout_shapes]} { fault "port $name has no shape"; continue }
    incr matched
  }
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { fault "the abstract has a pin [$mterm getName] that the layout lacks" }
  }
  set text "$matched of [llength [$block getBTerms]] ports match the layout in direction, use, layer and shape"
  if {$matched != [llength [$block getBTerms]]} { fault $text } else { pass $text }

  # Supply pins
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set layers [lsort -unique [lmap shape [shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] 0 0] { lindex $shape 0 }]]
    set text "supply pin [$mterm getName] on [join $layers {, }]"
    if {$layers ne [list $supply_layer]} { fault "$text, not on $supply_layer alone" } else { pass $text }
  }

  # Layers in use: pins, cells and macros, the grid, and the routed signal wires of the DEF
  set used {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { dict set used [[$box getTechLayer] getName] pins } }
  }
  set masters {}
  foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
  dict for {name cell} $masters {
    set boxes [$cell getObstructions]
    foreach mterm [$cell getMTerms] { foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] } }
    foreach box $boxes {
      if {[routing_layer [$box getTechLayer]]} { dict set used [[$box getTechLayer] getName] cells }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$sbox getTechLayer]]
        }
        foreach layer $layers { if {[routing_layer $layer]} { dict set used [$layer getName] grid } }
      }
    }
  }
  set file [open $::env(CHECK_DEF)]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  set wires [string range $text $start $end]
  unset text
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![routing_layer $layer]} continue
    set name [$layer getName]
    if {[regexp "(ROUTED|FIXED|COVER|NEW) $name " $wires]} { dict set used $name wires }
  }

  # Obstructions on every layer in use
  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  foreach layer [lsort [dict keys $used]] {
    set text "layer $layer, in use by [dict get $used $layer]"
    if {$layer ni $blocked} { fault "$text, has no obstruction in the abstract" } else { pass "$text, is blocked in the abstract" }
  }
} elseif {![string match *_clock $::env(CHECK_PART)]} {
  # Netlist, parasitics and constraints in the timer
  set corner $::env(CHECK_PART)
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  pass "netlist $::env(CHECK_NETLIST) links with the $corner libraries"

  # Spare cells, by the pattern of the flow settings
  set file [open flow/settings.tcl]
  set text [read $file]
  close $file
  if {![regexp -line {^set spare_pattern (\S+)$} $text -> spare_pattern]} { error "flow/settings.tcl sets no spare_pattern" }
  set block [ord::get_db_block]
  set spares [llength [lmap inst [$block getInsts] { expr {[string match $spare_pattern [$inst getName]] ? 1 : [continue]} }]]

  # Parasitics on every driver that has a load. Unused SRAM and spare cell outputs drive nothing and need none.
  read_spef $::env(CHECK_SPEF)
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  puts $report
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "no count in the report of parasitic annotation"
  }
  set loaded {}
  set idle 0
  set spare_idle 0
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    # The report escapes brackets in names, which the database may keep either way.
    set term NULL
    foreach candidate [list $name [string map {\\ {}} $name]] {
      if {$term eq "NULL"} { set term [$block findITerm $candidate] }
      if {$term eq "NULL"} { set term [$block findBTerm $candidate] }
    }
    if {$term eq "NULL"} { lappend loaded "$name (not found)"; continue }
    set net [$term getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
    }
    if {$loads} {
      lappend loaded $name
    } elseif {[regexp {^(.+)/[^/]+$} $name -> inst] && [string match $spare_pattern $inst]} {
      incr spare_idle
    } else {
      incr idle
    }
  }
  set text "$::env(CHECK_SPEF): [llength $loaded] loaded drivers without parasitics, $partial annotated in part, $idle without load\
    left out, and $spare_idle unused outputs of $spares spare cells ($spare_pattern)"
  if {[llength $loaded] || $partial} { fault "$text: [lrange $loaded 0 4]" } else { pass $text }

  # Endpoints without constraints, the spare cells' apart. The pool's cells have no clock, so their endpoints
  # are counted and shown but not failed. With every input tied low the timer sees constants there and
  # counts none.
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set count 0
  regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> count
  set endpoints [lmap line [split $report \n] { expr {[regexp {^\s+(\S+)$} $line -> pin] ? $pin : [continue]} }]
  if {[llength $endpoints] != $count} { error "the timer lists [llength $endpoints] of $count unconstrained endpoints" }
  set others [lmap pin $endpoints {
    expr {[regexp {^(.+)/[^/]+$} $pin -> inst] && [string match $spare_pattern $inst] ? [continue] : $pin}
  }]
  set text [format "%d unconstrained endpoints on %d spare cells (%s), no constraint expected" \
    [expr {$count - [llength $others]}] $spares $spare_pattern]
  if {[llength $others]} {
    fault "$::env(CHECK_SDC) leaves [llength $others] other endpoints unconstrained, for example [lindex $others 0]; $text"
  } else {
    pass "$::env(CHECK_SDC) leaves no other endpoint unconstrained; $text"
  }

  # Input slews with the constraints' drivers, for the Liberty check
  unset_timing_derate
  foreach port [all_inputs] {
    puts [format "slew %s %s %.4f %.4f" $corner [get_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
} else {
  # Registers' clock arrivals as the Liberty views count them: from the block's pins, without the drivers'
  # delay and without on-chip variation, each input at the slew that its driver gave it
  set corner [string map {_clock {}} $::env(CHECK_PART)]
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)

  set file [open $::env(CHECK_SDC)]
  set lines [split [read $file] \n]
  close $file
  set sdc $::env(CHECK_OUT)/views_${corner}_ideal.sdc
  set file [open $sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $file
  set ::clock_tree_built 1
  read_sdc $sdc
  unset_timing_derate

  set file [open $::env(CHECK_SLEWS)]
  set slews 0
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "slew"} continue
    set_input_transition -rise [lindex $line 3] [get_ports [lindex $line 2]]
    set_input_transition -fall [lindex $line 4] [get_ports [lindex $line 2]]
    incr slews
  }
  close $file
  if {!$slews} { error "$::env(CHECK_SLEWS) holds no slews" }

  source $::env(SDC_INCLUDE_DIR)/sdc.tcl
  foreach clock [all_clocks] {
    set name [get_name $clock]
    # A two-port SRAM is a register of both clocks, so each clock pin is kept only where its own clock arrives.
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {$name in [lmap other [get_property $pin clocks] { get_name $other }]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    puts [format "clock %s %s %.4f %.4f %.4f" $name $corner [mean_clock_arrival $name] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

if {$faults} { exit 1 }
