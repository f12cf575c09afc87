# Clock targets of a routed design: insertion delay and skew at the slow corner, gated flops, gates in series

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  puts "note: no parasitics, wires count as ideal"
}

set block [ord::get_db_block]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc pass {text} { puts "pass $text" }

# Settings may give clock_insertion_limits, in ns by clock name. A clock that they leave out keeps 2.7 ns.
set insertion_limit 2.7
set gated_share_target 0.90
set gates_in_series_limit 2

# Clock gates and buffers between a clock pin and its port
proc clock_path {iterm} {
  set gates {}
  set buffers 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gates $buffers] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set pin } else continue }]
    if {[llength $inputs] != 1} break
    incr buffers
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gates $buffers]
}

# Spares: a cell of the pool whose clock pin is tied low. A metal fix that takes a spare into use gives it a
# clock, and from then on it counts like any other flop or gate.
proc spare_tied {inst pin} {
  if {![string match $::spare_pattern [$inst getName]]} { return 0 }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::spare_tie}
}

# Flops: edge-triggered registers, macros aside
set flops 0
set gated 0
set deepest 0
set ungated_example ""
set unreached {}
set spare_flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell is_macro]} continue
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  incr flops
  lassign [clock_path $clock_pin] port gates buffers
  set spare [expr {$port eq "" && [spare_tied $inst CLK]}]
  if {$spare} { incr spare_flops } elseif {$port eq ""} { lappend unreached [$inst getName] }
  if {[llength $gates]} { incr gated } elseif {$ungated_example eq "" && !$spare} { set ungated_example [$inst getName] }
  set deepest [expr {max($deepest, [llength $gates])}]
}
if {$flops == 0} {
  fault "no flops found"
} else {
  set share [expr {double($gated) / $flops}]
  set text [format "%d of %d flops behind clock gates (%.1f%%), target %.0f%%; %d spare flops (%s) counted as not behind a gate, %.1f%% without them" \
    $gated $flops [expr {100 * $share}] [expr {100 * $gated_share_target}] $spare_flops $spare_pattern \
    [expr {100.0 * $gated / max(1, $flops - $spare_flops)}]]
  if {$share < $gated_share_target} { fault "$text; ungated, for example $ungated_example" } else { pass $text }
}
set text "$spare_flops spare flops ($spare_pattern) with the clock tied low, no clock path expected"
if {[llength $unreached]} {
  fault "[llength $unreached] flops have no clock path to a port, for example [lindex $unreached 0]; $text"
} else {
  pass "[expr {$flops - $spare_flops}] flops with a clock path to a port, and $text"
}
set text "at most $deepest clock gates in series, limit $gates_in_series_limit"
if {$deepest > $gates_in_series_limit} { fault $text } else { pass $text }

# Unit gates: clock gates that clock other gates. Near the root means at most half the insertion delay.
set unit_gates {}
set clock_gates 0
set spare_gates 0
set unclocked_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  lassign [clock_path [$inst findITerm CLK]] port gates
  if {$port eq "" && [spare_tied $inst CLK]} { incr spare_gates; continue }
  incr clock_gates
  if {$port eq ""} { lappend unclocked_gates [$inst getName] }
  foreach gate $gates { dict set unit_gates [$gate getName] $port }
}
set text "$spare_gates spare clock gates ($spare_pattern) with the clock tied low, no clock path expected"
if {[llength $unclocked_gates]} {
  fault "[llength $unclocked_gates] clock gates have no clock path to a port, for example [lindex $unclocked_gates 0]; $text"
} else {
  pass "$clock_gates clock gates with a clock path to a port, and $text"
}

# Insertion delay and skew per clock: latest arrival at any sink, and the spread over the registers. The
# SRAM clock pins arrive early on purpose, so they count for insertion delay and not for skew. The timer's
# is_macro does not mark them, since their Liberty does not, so the layout's block class decides.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latest 0.0
  set earliest_register 1e9
  set latest_register 0.0
  set sinks 0
  set registers 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF"} continue
    incr sinks
    set latest [expr {max($latest, $late)}]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    incr registers
    set early [get_property $pin arrival_min_rise]
    set earliest_register [expr {min($earliest_register, $early)}]
    set latest_register [expr {max($latest_register, $late)}]
  }
  if {$sinks == 0} { fault "$name reaches no register"; continue }
  set limit $insertion_limit
  if {[info exists clock_insertion_limits] && [dict exists $clock_insertion_limits $name]} { set limit [dict get $clock_insertion_limits $name] }
  set text [format "%s insertion delay %.3f ns at %d sinks, limit %s ns" $name $latest $sinks [format %g $limit]]
  if {$latest > $limit} { fault $text } else { pass $text }
  puts [format "%s skew over registers %.3f ns (%.3f to %.3f ns at %d registers, SRAM pins aside)" $name \
    [expr {$latest_register - $earliest_register}] $earliest_register $latest_register $registers]
  dict for {gate port} $unit_gates {
    if {$port ne [get_name [lindex [get_ports -quiet [get_full_name [lindex [get_property $clock sources] 0]]] 0]]} continue
    set arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    set text [format "unit gate %s at %.3f ns" $gate $arrival]
    if {$arrival > $latest / 2} { fault "$text, later than half the insertion delay" } else { pass $text }
  }
}

if {[llength $faults]} {
  puts "Clock check: [llength $faults] faults"
  exit 1
}
puts "Clock check: all targets met"
